// =============================================================================
// formats.cpp : packing of records, markers and port messages
// =============================================================================
#include "formats.hpp"

#include <algorithm>
#include <stdexcept>
#include <string>

namespace readout {

namespace {

void check_range(uint64_t value, int width, const char* name) {
    if (value > field_mask(width))
        throw std::out_of_range(std::string(name) + " does not fit " + std::to_string(width) +
                                " bits");
}

// wide field access over little-endian 64-bit words
template <size_t N>
void put_wide(std::array<uint64_t, N>& words, uint64_t value, int lsb, int width) {
    for (int bit = 0; bit < width; ++bit) {
        int position = lsb + bit;
        uint64_t mask = uint64_t(1) << (position % 64);
        if ((value >> bit) & 1)
            words[position / 64] |= mask;
        else
            words[position / 64] &= ~mask;
    }
}

template <size_t N>
uint64_t get_wide(const std::array<uint64_t, N>& words, int lsb, int width) {
    uint64_t value = 0;
    for (int bit = 0; bit < width; ++bit) {
        int position = lsb + bit;
        value |= ((words[position / 64] >> (position % 64)) & 1) << bit;
    }
    return value;
}

}  // namespace

// =============================================================================
// Electron record and event word
// =============================================================================

bool ElectronRecord::operator==(const ElectronRecord& other) const {
    return x_q2 == other.x_q2 && y_q2 == other.y_q2 && intensity == other.intensity &&
           frame == other.frame && multiplicity == other.multiplicity;
}

uint64_t pack_record(const ElectronRecord& record) {
    check_range(record.x_q2, 12, "record x");
    check_range(record.y_q2, 12, "record y");
    check_range(record.intensity, 12, "record intensity");
    check_range(record.frame, 12, "record frame");
    if (record.intensity == 0) throw std::out_of_range("record intensity 0");
    if (record.multiplicity < 1 || record.multiplicity > 7)
        throw std::out_of_range("record multiplicity outside 1..7");

    return put_field(record.x_q2, RECORD_X_LSB, 12) | put_field(record.y_q2, RECORD_Y_LSB, 12) |
           put_field(record.intensity, RECORD_INTENSITY_LSB, 12) |
           put_field(record.frame, RECORD_FRAME_LSB, 12) |
           put_field(record.multiplicity, RECORD_K_LSB, 3);
}

ElectronRecord unpack_record(uint64_t word) {
    ElectronRecord record;
    record.x_q2 = uint16_t(get_field(word, RECORD_X_LSB, 12));
    record.y_q2 = uint16_t(get_field(word, RECORD_Y_LSB, 12));
    record.intensity = uint16_t(get_field(word, RECORD_INTENSITY_LSB, 12));
    record.frame = uint16_t(get_field(word, RECORD_FRAME_LSB, 12));
    record.multiplicity = uint8_t(get_field(word, RECORD_K_LSB, 3));
    return record;
}

uint64_t pack_event(const ElectronRecord& record, uint16_t scan) {
    return (pack_record(record) & ~field_mask(16)) | scan;
}

bool is_marker_word(uint64_t word) { return get_field(word, RECORD_INTENSITY_LSB, 12) == 0; }

bool record_less(const ElectronRecord& a, const ElectronRecord& b) {
    if (a.y_q2 != b.y_q2) return a.y_q2 < b.y_q2;
    if (a.x_q2 != b.x_q2) return a.x_q2 < b.x_q2;
    if (a.intensity != b.intensity) return a.intensity < b.intensity;
    if (a.multiplicity != b.multiplicity) return a.multiplicity < b.multiplicity;
    return a.frame < b.frame;
}

void sort_records(std::vector<ElectronRecord>& records) {
    std::sort(records.begin(), records.end(), record_less);
}

// =============================================================================
// Frame marker
// =============================================================================

unsigned FrameMarker::flags() const {
    return (dropped ? 1u << FLAG_DROPPED : 0) | (partial ? 1u << FLAG_PARTIAL : 0) |
           (left_missing ? 1u << FLAG_LEFT_MISSING : 0) |
           (right_missing ? 1u << FLAG_RIGHT_MISSING : 0);
}

uint64_t marker_payload(const FrameMarker& marker, int index) {
    auto pair = [](uint64_t high, uint64_t low) {
        return put_field(saturate(high, 16), 20, 16) | put_field(saturate(low, 16), 4, 16);
    };

    switch (index) {
    case 0: return put_field(marker.frame_number, 4, 32) | marker.flags();
    case 1: return marker.timestamp & field_mask(36);
    case 2: return put_field(marker.timestamp >> 36, 24, 12) | put_field(marker.scan, 8, 16);
    case 3:
        return put_field(marker.first_lost_row, 26, 10) |
               put_field(saturate(marker.electrons, 26), 0, 26);
    case 4: return pair(marker.label_overflows, marker.ring_overflows);
    case 5: return pair(marker.queue_overflows, marker.fragment_overflows);
    case 6:
        return pair(marker.sort_overflows, marker.fifo_overflows) | put_field(marker.released_early, 3, 1) |
               put_field(marker.not_held, 2, 1) |
               put_field(marker.list_open, 1, 1) | put_field(marker.list_half, 0, 1);
    case 7: return pair(marker.multiple_blobs, marker.oversized_blobs);
    case 8: return pair(marker.variant_drops, marker.variant_saturations);
    }
    throw std::out_of_range("marker word index");
}

uint64_t marker_word(int index, uint16_t frame, uint64_t payload) {
    check_range(payload, 36, "marker payload");
    return put_field(unsigned(index), 60, 4) | put_field(payload >> 16, 40, 20) |
           put_field(frame, RECORD_FRAME_LSB, 12) | put_field(payload, 0, 16);
}

int marker_index(uint64_t word) { return int(get_field(word, 60, 4)); }

uint64_t marker_word_payload(uint64_t word) {
    return (get_field(word, 40, 20) << 16) | get_field(word, 0, 16);
}

MarkerWords pack_marker(const FrameMarker& marker) {
    check_range(marker.first_lost_row, 10, "first lost row");
    MarkerWords words;
    for (int i = 0; i < MARKER_WORDS; ++i)
        words[i] = marker_word(i, uint16_t(marker.frame_number & 0xFFF), marker_payload(marker, i));
    return words;
}

FrameMarker unpack_marker(const MarkerWords& words) {
    FrameMarker marker;
    uint64_t p[MARKER_WORDS];
    for (int i = 0; i < MARKER_WORDS; ++i) {
        if (marker_index(words[i]) != i) throw std::runtime_error("marker word out of order");
        p[i] = marker_word_payload(words[i]);
    }

    marker.frame_number = uint32_t(get_field(p[0], 4, 32));
    marker.dropped = get_field(p[0], FLAG_DROPPED, 1);
    marker.partial = get_field(p[0], FLAG_PARTIAL, 1);
    marker.left_missing = get_field(p[0], FLAG_LEFT_MISSING, 1);
    marker.right_missing = get_field(p[0], FLAG_RIGHT_MISSING, 1);
    marker.timestamp = p[1] | (get_field(p[2], 24, 12) << 36);
    marker.scan = uint16_t(get_field(p[2], 8, 16));
    marker.first_lost_row = uint16_t(get_field(p[3], 26, 10));
    marker.electrons = get_field(p[3], 0, 26);
    marker.label_overflows = get_field(p[4], 20, 16);
    marker.ring_overflows = get_field(p[4], 4, 16);
    marker.queue_overflows = get_field(p[5], 20, 16);
    marker.fragment_overflows = get_field(p[5], 4, 16);
    marker.sort_overflows = get_field(p[6], 20, 16);
    marker.fifo_overflows = get_field(p[6], 4, 16);
    marker.list_half = get_field(p[6], 0, 1);
    marker.list_open = get_field(p[6], 1, 1);
    marker.not_held = get_field(p[6], 2, 1);
    marker.released_early = get_field(p[6], 3, 1);
    marker.multiple_blobs = get_field(p[7], 20, 16);
    marker.oversized_blobs = get_field(p[7], 4, 16);
    marker.variant_drops = get_field(p[8], 20, 16);
    marker.variant_saturations = get_field(p[8], 4, 16);
    return marker;
}

void fill_variant_fields(FrameMarker& marker, uint64_t timestamp, uint16_t scan,
                         uint64_t variant_drops, uint64_t variant_saturations) {
    marker.timestamp = timestamp & field_mask(48);
    marker.scan = scan;
    marker.variant_drops = variant_drops;
    marker.variant_saturations = variant_saturations;
}

// =============================================================================
// Stripe frame-end token
// =============================================================================

uint64_t pack_frame_end(const FrameEndToken& token) {
    return put_field(saturate(token.label_overflows, 12), 52, 12) |
           put_field(saturate(token.ring_overflows, 12), 40, 12) |
           put_field(token.frame, RECORD_FRAME_LSB, 12) |
           put_field(saturate(token.queue_overflows, 8), 8, 8) |
           put_field(saturate(token.oversized_blobs, 8), 0, 8);
}

FrameEndToken unpack_frame_end(uint64_t word) {
    FrameEndToken token;
    token.label_overflows = uint16_t(get_field(word, 52, 12));
    token.ring_overflows = uint16_t(get_field(word, 40, 12));
    token.frame = uint16_t(get_field(word, RECORD_FRAME_LSB, 12));
    token.queue_overflows = uint16_t(get_field(word, 8, 8));
    token.oversized_blobs = uint16_t(get_field(word, 0, 8));
    return token;
}

// =============================================================================
// Fraction word and SRAM address
// =============================================================================

uint64_t pack_fraction_word(const FractionCounts& counts) {
    uint64_t word = 0;
    for (int i = 0; i < 4; ++i) {
        check_range(counts[i], FRACTION_COUNT_BITS, "fraction count");
        word |= put_field(counts[i], FRACTION_COUNT_BITS * i, FRACTION_COUNT_BITS);
    }
    return word;
}

FractionCounts unpack_fraction_word(uint64_t word) {
    FractionCounts counts;
    for (int i = 0; i < 4; ++i)
        counts[i] = uint16_t(get_field(word, FRACTION_COUNT_BITS * i, FRACTION_COUNT_BITS));
    return counts;
}

uint16_t fraction_x(const ElectronRecord& record) { return uint16_t(record.x_q2 >> 1); }
uint16_t fraction_y(const ElectronRecord& record) { return uint16_t(record.y_q2 >> 1); }

uint32_t sram_address(unsigned bank, unsigned x, unsigned y) {
    check_range(bank, 1, "bank");
    check_range(x, 11, "fraction x");
    check_range(y, 11, "fraction y");
    return uint32_t((bank << 20) | (y << 9) | (x >> 2));
}

// =============================================================================
// Moment record
// =============================================================================

MomentRecord pack_moments(const Moments& moments) {
    if (moments.n < 1 || moments.n > uint32_t(BLOB_PIXEL_LIMIT))
        throw std::out_of_range("moment pixel count outside 1..1024");
    check_range(moments.x_min, 10, "x_min");
    check_range(moments.x_max, 10, "x_max");
    check_range(moments.y_min, 10, "y_min");
    check_range(moments.y_max, 10, "y_max");
    check_range(moments.s_i, 20, "S_I");
    check_range(moments.s_ix, 30, "S_Ix");
    check_range(moments.s_iy, 30, "S_Iy");
    check_range(moments.s_ixx, 40, "S_Ixx");
    check_range(moments.s_iyy, 40, "S_Iyy");
    check_range(moments.s_ixy, 40, "S_Ixy");

    MomentRecord record{};
    put_wide(record, moments.n, MOMENT_N_LSB, 11);
    put_wide(record, moments.x_min, MOMENT_XMIN_LSB, 10);
    put_wide(record, moments.x_max, MOMENT_XMAX_LSB, 10);
    put_wide(record, moments.y_min, MOMENT_YMIN_LSB, 10);
    put_wide(record, moments.y_max, MOMENT_YMAX_LSB, 10);
    put_wide(record, moments.s_i, MOMENT_SI_LSB, 20);
    put_wide(record, moments.s_ix, MOMENT_SIX_LSB, 30);
    put_wide(record, moments.s_iy, MOMENT_SIY_LSB, 30);
    put_wide(record, moments.s_ixx, MOMENT_SIXX_LSB, 40);
    put_wide(record, moments.s_iyy, MOMENT_SIYY_LSB, 40);
    put_wide(record, moments.s_ixy, MOMENT_SIXY_LSB, 40);
    put_wide(record, moments.oversized ? 1 : 0, MOMENT_OVERSIZED, 1);
    return record;
}

Moments unpack_moments(const MomentRecord& record) {
    Moments moments;
    moments.n = uint32_t(get_wide(record, MOMENT_N_LSB, 11));
    moments.x_min = uint16_t(get_wide(record, MOMENT_XMIN_LSB, 10));
    moments.x_max = uint16_t(get_wide(record, MOMENT_XMAX_LSB, 10));
    moments.y_min = uint16_t(get_wide(record, MOMENT_YMIN_LSB, 10));
    moments.y_max = uint16_t(get_wide(record, MOMENT_YMAX_LSB, 10));
    moments.s_i = get_wide(record, MOMENT_SI_LSB, 20);
    moments.s_ix = get_wide(record, MOMENT_SIX_LSB, 30);
    moments.s_iy = get_wide(record, MOMENT_SIY_LSB, 30);
    moments.s_ixx = get_wide(record, MOMENT_SIXX_LSB, 40);
    moments.s_iyy = get_wide(record, MOMENT_SIYY_LSB, 40);
    moments.s_ixy = get_wide(record, MOMENT_SIXY_LSB, 40);
    moments.oversized = get_wide(record, MOMENT_OVERSIZED, 1) != 0;
    return moments;
}

std::array<uint64_t, MOMENT_WORDS> moment_words(const MomentRecord& record) {
    std::array<uint64_t, MOMENT_WORDS> words;
    for (int i = 0; i < MOMENT_WORDS; ++i) words[i] = get_wide(record, 36 * i, 36);
    return words;
}

MomentRecord moment_from_words(const std::array<uint64_t, MOMENT_WORDS>& words) {
    MomentRecord record{};
    for (int i = 0; i < MOMENT_WORDS; ++i) put_wide(record, words[i], 36 * i, 36);
    record[3] &= field_mask(MOMENT_BITS - 192);
    return record;
}

// A sum past the pixel limit keeps the count at the limit, sets oversized and
// saturates every sum at its field width. Such a record carries no estimate.
Moments add_moments(const Moments& a, const Moments& b) {
    Moments sum;
    sum.n = a.n + b.n;
    sum.x_min = std::min(a.x_min, b.x_min);
    sum.x_max = std::max(a.x_max, b.x_max);
    sum.y_min = std::min(a.y_min, b.y_min);
    sum.y_max = std::max(a.y_max, b.y_max);
    sum.s_i = a.s_i + b.s_i;
    sum.s_ix = a.s_ix + b.s_ix;
    sum.s_iy = a.s_iy + b.s_iy;
    sum.s_ixx = a.s_ixx + b.s_ixx;
    sum.s_iyy = a.s_iyy + b.s_iyy;
    sum.s_ixy = a.s_ixy + b.s_ixy;
    sum.oversized = a.oversized || b.oversized;
    if (sum.n > uint32_t(BLOB_PIXEL_LIMIT)) {
        sum.n = BLOB_PIXEL_LIMIT;
        sum.oversized = true;
        sum.s_i = saturate(sum.s_i, 20);
        sum.s_ix = saturate(sum.s_ix, 30);
        sum.s_iy = saturate(sum.s_iy, 30);
        sum.s_ixx = saturate(sum.s_ixx, 40);
        sum.s_iyy = saturate(sum.s_iyy, 40);
        sum.s_ixy = saturate(sum.s_ixy, 40);
    }
    return sum;
}

// =============================================================================
// Seam ports
// =============================================================================

uint16_t fragment_id(unsigned generation, unsigned label) {
    check_range(generation, GENERATION_BITS, "generation");
    check_range(label, LABEL_BITS, "label");
    return uint16_t((generation << LABEL_BITS) | label);
}

namespace {

Word72 fragment_word(unsigned type, uint64_t low) {
    Word72 word;
    word.low = low;
    word.high = uint8_t(type << 4);
    return word;
}

// place a field at bits [lsb+width-1:lsb] of a 72-bit word
void put72(Word72& word, uint64_t value, int lsb, int width) {
    for (int bit = 0; bit < width; ++bit) {
        int position = lsb + bit;
        bool set = (value >> bit) & 1;
        if (position < 64) {
            uint64_t mask = uint64_t(1) << position;
            word.low = set ? word.low | mask : word.low & ~mask;
        } else {
            uint8_t mask = uint8_t(1u << (position - 64));
            word.high = uint8_t(set ? word.high | mask : word.high & ~mask);
        }
    }
}

uint64_t get72(const Word72& word, int lsb, int width) {
    uint64_t value = 0;
    for (int bit = 0; bit < width; ++bit) {
        int position = lsb + bit;
        uint64_t b = position < 64 ? (word.low >> position) & 1 : (word.high >> (position - 64)) & 1;
        value |= b << bit;
    }
    return value;
}

}  // namespace

Word72 pack_fragment_edge(uint16_t row, bool left_valid, uint16_t left_id, bool right_valid,
                          uint16_t right_id) {
    check_range(row, 10, "edge row");
    check_range(left_id, FRAGMENT_ID_BITS, "left fragment id");
    check_range(right_id, FRAGMENT_ID_BITS, "right fragment id");
    Word72 word = fragment_word(FRAGMENT_EDGE, 0);
    put72(word, row, 58, 10);
    put72(word, left_valid, 57, 1);
    put72(word, left_id, 44, 13);
    put72(word, right_valid, 43, 1);
    put72(word, right_id, 30, 13);
    return word;
}

Word72 pack_fragment_merge(uint16_t merged_id, uint16_t root_id) {
    check_range(merged_id, FRAGMENT_ID_BITS, "merged fragment id");
    check_range(root_id, FRAGMENT_ID_BITS, "root fragment id");
    Word72 word = fragment_word(FRAGMENT_MERGE, 0);
    put72(word, merged_id, 55, 13);
    put72(word, root_id, 42, 13);
    return word;
}

Word72 pack_fragment_complete(uint16_t root_id, uint16_t row) {
    check_range(root_id, FRAGMENT_ID_BITS, "root fragment id");
    check_range(row, 10, "completion row");
    Word72 word = fragment_word(FRAGMENT_COMPLETE, 0);
    put72(word, root_id, 55, 13);
    put72(word, row, 45, 10);
    return word;
}

Word72 pack_fragment_moment(const MomentRecord& record, int beat) {
    if (beat < 0 || beat > 3) throw std::out_of_range("moment beat");
    uint64_t data = record[beat];
    if (beat == 3) data &= field_mask(MOMENT_BITS - 192);
    return fragment_word(FRAGMENT_MOMENT, data);
}

Word72 pack_fragment_frame_end(uint16_t frame) {
    check_range(frame, 12, "frame");
    Word72 word = fragment_word(FRAGMENT_FRAME_END, 0);
    put72(word, frame, 56, 12);
    return word;
}

FragmentMessage unpack_fragment(const Word72& word) {
    FragmentMessage message;
    message.type = unsigned(get72(word, 68, 4));
    switch (message.type) {
    case FRAGMENT_EDGE:
        message.row = uint16_t(get72(word, 58, 10));
        message.left_valid = get72(word, 57, 1);
        message.left_id = uint16_t(get72(word, 44, 13));
        message.right_valid = get72(word, 43, 1);
        message.right_id = uint16_t(get72(word, 30, 13));
        break;
    case FRAGMENT_MERGE:
        message.merged_id = uint16_t(get72(word, 55, 13));
        message.root_id = uint16_t(get72(word, 42, 13));
        break;
    case FRAGMENT_COMPLETE:
        message.root_id = uint16_t(get72(word, 55, 13));
        message.row = uint16_t(get72(word, 45, 10));
        break;
    case FRAGMENT_MOMENT: message.moment_data = word.low; break;
    case FRAGMENT_FRAME_END: message.frame = uint16_t(get72(word, 56, 12)); break;
    default: throw std::runtime_error("unknown fragment message type");
    }
    return message;
}

std::array<Word72, 5> fragment_completion(uint16_t root_id, uint16_t row, const MomentRecord& record) {
    return {pack_fragment_complete(root_id, row), pack_fragment_moment(record, 0),
            pack_fragment_moment(record, 1), pack_fragment_moment(record, 2),
            pack_fragment_moment(record, 3)};
}

MomentRecord moment_from_beats(const std::array<Word72, 4>& beats) {
    MomentRecord record{};
    for (int i = 0; i < 4; ++i) {
        if (get72(beats[i], 68, 4) != FRAGMENT_MOMENT) throw std::runtime_error("not a MOMENT beat");
        record[i] = beats[i].low;
    }
    record[3] &= field_mask(MOMENT_BITS - 192);
    return record;
}

uint64_t pack_pixel_entry(uint16_t fragment_id, uint16_t x, uint16_t y, uint16_t intensity) {
    check_range(fragment_id, FRAGMENT_ID_BITS, "fragment id");
    check_range(x, 10, "pixel x");
    check_range(y, 10, "pixel y");
    check_range(intensity, 10, "pixel intensity");
    return put_field(PIXEL_ENTRY, 45, 3) | put_field(fragment_id, 32, 13) | put_field(x, 20, 10) |
           put_field(y, 10, 10) | put_field(intensity, 0, 10);
}

uint64_t pack_pixel_end(uint16_t fragment_id) {
    check_range(fragment_id, FRAGMENT_ID_BITS, "fragment id");
    return put_field(PIXEL_END, 45, 3) | put_field(fragment_id, 32, 13);
}

PixelMessage unpack_pixel(uint64_t word) {
    PixelMessage message;
    message.type = unsigned(get_field(word, 45, 3));
    message.fragment_id = uint16_t(get_field(word, 32, 13));
    if (message.type == PIXEL_ENTRY) {
        message.x = uint16_t(get_field(word, 20, 10));
        message.y = uint16_t(get_field(word, 10, 10));
        message.intensity = uint16_t(get_field(word, 0, 10));
    } else if (message.type != PIXEL_END) {
        throw std::runtime_error("unknown pixel message type");
    }
    return message;
}

// =============================================================================
// Packet header
// =============================================================================

void put_be(std::vector<uint8_t>& out, uint64_t value, int bytes) {
    for (int i = bytes - 1; i >= 0; --i) out.push_back(uint8_t(value >> (8 * i)));
}

uint64_t get_be(const uint8_t* bytes, int count) {
    uint64_t value = 0;
    for (int i = 0; i < count; ++i) value = (value << 8) | bytes[i];
    return value;
}

std::array<uint8_t, PACKET_HEADER_BYTES> pack_header(const PacketHeader& header) {
    std::vector<uint8_t> bytes;
    put_be(bytes, header.magic, 2);
    put_be(bytes, header.type, 1);
    put_be(bytes, header.flags, 1);
    put_be(bytes, header.sequence, 4);
    put_be(bytes, header.arg0, 4);
    put_be(bytes, header.arg1, 4);
    std::array<uint8_t, PACKET_HEADER_BYTES> out;
    std::copy(bytes.begin(), bytes.end(), out.begin());
    return out;
}

PacketHeader unpack_header(const uint8_t* bytes) {
    PacketHeader header;
    header.magic = uint16_t(get_be(bytes, 2));
    header.type = bytes[2];
    header.flags = bytes[3];
    header.sequence = uint32_t(get_be(bytes + 4, 4));
    header.arg0 = uint32_t(get_be(bytes + 8, 4));
    header.arg1 = uint32_t(get_be(bytes + 12, 4));
    return header;
}

}  // namespace readout
