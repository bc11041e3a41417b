// =============================================================================
// test_formats.cpp : word format packing tests
// =============================================================================
#include <fstream>
#include <map>
#include <regex>
#include <string>

#include "formats.hpp"
#include "test.hpp"

using namespace readout;

// =============================================================================
// Package constants
// =============================================================================

namespace {

std::map<std::string, long long> package_constants(const std::string& path) {
    std::ifstream file(path);
    std::map<std::string, long long> values;
    std::regex line_pattern(R"(localparam\s+(?:int|logic\s*\[\d+:0\])\s+(\w+)\s*=\s*([^;]+);)");
    std::regex literal_pattern(R"((?:(\d+)'([hd]))?([0-9A-Fa-f_]+))");
    std::string line;
    while (std::getline(file, line)) {
        std::smatch match;
        if (!std::regex_search(line, match, line_pattern)) continue;
        std::string name = match[1], text = match[2];
        std::smatch literal;
        text = std::regex_replace(text, std::regex(R"(\s+$)"), "");
        if (std::regex_match(text, literal, literal_pattern)) {
            int base = literal[2] == "h" ? 16 : 10;
            values[name] = std::stoll(literal[3].str(), nullptr, base);
        } else {
            values[name] = -1;  // expression, checked by name below
        }
    }
    return values;
}

}  // namespace

TEST(package_constants_match) {
    auto values = package_constants("rtl/pkg/readout_pkg.sv");
    CHECK(values.size() > 40);

    std::map<std::string, long long> model = {
        {"LINK_WORD_BITS", LINK_WORD_BITS}, {"LANES_PER_SIDE", LANES_PER_SIDE},
        {"COLUMNS_PER_LANE", COLUMNS_PER_LANE}, {"ROW_WORDS", ROW_WORDS},
        {"ROW_OVERHEAD_WORDS", ROW_OVERHEAD_WORDS}, {"SYNC_WORD_0", SYNC_WORD_0},
        {"SYNC_WORD_1", SYNC_WORD_1}, {"SYNC_WORD_2", SYNC_WORD_2}, {"CODE_ROW", CODE_ROW},
        {"CODE_FRAME", CODE_FRAME}, {"ROW_NUMBER_BASE", ROW_NUMBER_BASE},
        {"TRAINING_WORD", TRAINING_WORD}, {"STRIPES", STRIPES}, {"STRIPE_COLUMNS", STRIPE_COLUMNS},
        {"ROW_SPACING_CYCLES", ROW_SPACING_CYCLES}, {"LABEL_BITS", LABEL_BITS},
        {"GENERATION_BITS", GENERATION_BITS}, {"RECORD_X_MSB", RECORD_X_MSB},
        {"RECORD_X_LSB", RECORD_X_LSB}, {"RECORD_Y_MSB", RECORD_Y_MSB},
        {"RECORD_Y_LSB", RECORD_Y_LSB}, {"RECORD_INTENSITY_MSB", RECORD_INTENSITY_MSB},
        {"RECORD_INTENSITY_LSB", RECORD_INTENSITY_LSB}, {"RECORD_FRAME_MSB", RECORD_FRAME_MSB},
        {"RECORD_FRAME_LSB", RECORD_FRAME_LSB}, {"RECORD_K_MSB", RECORD_K_MSB},
        {"RECORD_K_LSB", RECORD_K_LSB}, {"MARKER_WORDS", MARKER_WORDS},
        {"FLAG_DROPPED", FLAG_DROPPED}, {"FLAG_PARTIAL", FLAG_PARTIAL},
        {"FLAG_LEFT_MISSING", FLAG_LEFT_MISSING}, {"FLAG_RIGHT_MISSING", FLAG_RIGHT_MISSING},
        {"MOMENT_BITS", MOMENT_BITS}, {"MOMENT_N_LSB", MOMENT_N_LSB},
        {"MOMENT_XMIN_LSB", MOMENT_XMIN_LSB}, {"MOMENT_XMAX_LSB", MOMENT_XMAX_LSB},
        {"MOMENT_YMIN_LSB", MOMENT_YMIN_LSB}, {"MOMENT_YMAX_LSB", MOMENT_YMAX_LSB},
        {"MOMENT_SI_LSB", MOMENT_SI_LSB}, {"MOMENT_SIX_LSB", MOMENT_SIX_LSB},
        {"MOMENT_SIY_LSB", MOMENT_SIY_LSB}, {"MOMENT_SIXX_LSB", MOMENT_SIXX_LSB},
        {"MOMENT_SIYY_LSB", MOMENT_SIYY_LSB}, {"MOMENT_SIXY_LSB", MOMENT_SIXY_LSB},
        {"MOMENT_OVERSIZED", MOMENT_OVERSIZED}, {"FRAGMENT_EDGE", FRAGMENT_EDGE},
        {"FRAGMENT_MERGE", FRAGMENT_MERGE}, {"FRAGMENT_COMPLETE", FRAGMENT_COMPLETE},
        {"FRAGMENT_MOMENT", FRAGMENT_MOMENT}, {"FRAGMENT_FRAME_END", FRAGMENT_FRAME_END},
        {"PIXEL_ENTRY", PIXEL_ENTRY}, {"PIXEL_END", PIXEL_END},
        {"FRACTION_COUNT_BITS", FRACTION_COUNT_BITS}, {"FRACTION_WORD_BITS", FRACTION_WORD_BITS},
        {"SRAM_ADDRESS_BITS", SRAM_ADDRESS_BITS}, {"DATA_MAGIC", DATA_MAGIC},
        {"REGISTER_MAGIC", REGISTER_MAGIC}, {"REGISTER_PORT", REGISTER_PORT},
        {"DATA_SOURCE_PORT", DATA_SOURCE_PORT}, {"PACKET_FRACTION", PACKET_FRACTION},
        {"PACKET_EVENT", PACKET_EVENT}, {"PACKET_MARKER", PACKET_MARKER},
        {"FRACTION_PACKET_WORDS", FRACTION_PACKET_WORDS},
        {"EVENT_PACKET_WORDS", EVENT_PACKET_WORDS},
    };

    for (const auto& [name, value] : values) {
        if (name == "FRAGMENT_ID_BITS") continue;
        auto found = model.find(name);
        if (found == model.end()) {
            test::fail(__FILE__, __LINE__, "package constant missing in the model: " + name);
            continue;
        }
        CHECK_EQ(found->second, value);
    }
    for (const auto& [name, value] : model)
        if (!values.count(name)) test::fail(__FILE__, __LINE__, "not in the package: " + name);
    CHECK_EQ(FRAGMENT_ID_BITS, 13);
}

// =============================================================================
// Electron record and event word
// =============================================================================

TEST(record_layout) {
    ElectronRecord record{0xABC, 0x123, 0x456, 0x789, 5};
    uint64_t word = pack_record(record);
    CHECK_EQ(word, 0xABC1234567890005ull);
    CHECK(unpack_record(word) == record);
    CHECK(!is_marker_word(word));
    CHECK_EQ(pack_event(record, 0xBEE0), 0xABC123456789BEE0ull);

    record.multiplicity = 0;
    CHECK_THROWS(pack_record(record));
    record.multiplicity = 1;
    record.intensity = 0;
    CHECK_THROWS(pack_record(record));
    record.intensity = 1;
    record.x_q2 = 4096;
    CHECK_THROWS(pack_record(record));
}

TEST(record_canonical_order) {
    std::vector<ElectronRecord> records = {
        {10, 20, 5, 1, 1}, {5, 20, 7, 1, 1}, {5, 20, 6, 1, 1}, {900, 3, 9, 1, 2}};
    sort_records(records);
    CHECK_EQ(records[0].y_q2, 3);
    CHECK_EQ(records[1].intensity, 6);
    CHECK_EQ(records[2].intensity, 7);
    CHECK_EQ(records[3].x_q2, 10);
}

// =============================================================================
// Frame marker
// =============================================================================

TEST(marker_layout) {
    FrameMarker marker;
    marker.frame_number = 0x12345678;
    marker.partial = true;
    marker.right_missing = true;
    marker.timestamp = 0xFEDCBA987654ull;
    marker.scan = 0x4321;
    marker.first_lost_row = 1000;
    marker.electrons = 20000;
    marker.label_overflows = 3;
    marker.ring_overflows = 70000;  // saturates
    marker.multiple_blobs = 17;
    marker.oversized_blobs = 2;
    marker.variant_drops = 9;
    marker.variant_saturations = 11;

    MarkerWords words = pack_marker(marker);
    for (int i = 0; i < MARKER_WORDS; ++i) {
        CHECK_EQ(marker_index(words[i]), i);
        CHECK(is_marker_word(words[i]));
        CHECK_EQ(get_field(words[i], 16, 12), 0x678u);
    }

    // payload 36 bits: [35:16] at 59:40, [15:0] at 15:0
    uint64_t p0 = (uint64_t(0x12345678) << 4) | 0xA;
    CHECK_EQ(words[0], (uint64_t(0) << 60) | ((p0 >> 16) << 40) | (uint64_t(0x678) << 16) | (p0 & 0xFFFF));
    CHECK_EQ(marker_word_payload(words[1]), 0xCBA987654ull);
    CHECK_EQ(marker_word_payload(words[2]), (uint64_t(0xFED) << 24) | (uint64_t(0x4321) << 8));
    CHECK_EQ(marker_word_payload(words[3]), (uint64_t(1000) << 26) | 20000);
    CHECK_EQ(marker_word_payload(words[4]), (uint64_t(3) << 20) | (uint64_t(0xFFFF) << 4));
    CHECK_EQ(marker_word_payload(words[7]), (uint64_t(17) << 20) | (uint64_t(2) << 4));
    CHECK_EQ(marker_word_payload(words[8]), (uint64_t(9) << 20) | (uint64_t(11) << 4));
    CHECK_EQ(words[8] >> 60, 8u);

    FrameMarker back = unpack_marker(words);
    CHECK_EQ(back.frame_number, marker.frame_number);
    CHECK_EQ(back.flags(), 0xAu);
    CHECK_EQ(back.timestamp, marker.timestamp);
    CHECK_EQ(back.ring_overflows, 0xFFFFu);
    CHECK_EQ(back.electrons, 20000u);

    std::swap(words[3], words[4]);
    CHECK_THROWS(unpack_marker(words));
}

TEST(marker_variant_fill) {
    FrameMarker marker;
    marker.frame_number = 7;
    fill_variant_fields(marker, 0x1000000000001ull, 42, 1, 2);
    CHECK_EQ(marker.timestamp, 1u);
    CHECK_EQ(marker.scan, 42);
    CHECK_EQ(marker.variant_drops, 1u);
    CHECK_EQ(marker.variant_saturations, 2u);
}

TEST(frame_end_token) {
    FrameEndToken token{5000, 7, 0xABC, 300, 4};
    uint64_t word = pack_frame_end(token);
    CHECK(is_marker_word(word));
    CHECK_EQ(word >> 52, 0xFFFu);
    CHECK_EQ(get_field(word, 40, 12), 7u);
    CHECK_EQ(get_field(word, 16, 12), 0xABCu);
    CHECK_EQ(get_field(word, 8, 8), 0xFFu);
    CHECK_EQ(get_field(word, 0, 8), 4u);
    CHECK_EQ(get_field(word, 28, 12), 0u);
    FrameEndToken back = unpack_frame_end(word);
    CHECK_EQ(back.frame, 0xABC);
}

// =============================================================================
// Fraction word and SRAM address
// =============================================================================

TEST(fraction_word_and_address) {
    FractionCounts counts = {1, 2, 3, 511};
    uint64_t word = pack_fraction_word(counts);
    CHECK_EQ(word, (uint64_t(511) << 27) | (uint64_t(3) << 18) | (uint64_t(2) << 9) | 1);
    CHECK(unpack_fraction_word(word) == counts);
    counts[0] = 512;
    CHECK_THROWS(pack_fraction_word(counts));

    CHECK_EQ(sram_address(0, 0, 0), 0u);
    CHECK_EQ(sram_address(1, 2047, 2047), 0x1FFFFFu);
    CHECK_EQ(sram_address(0, 7, 1), 0x201u);
    CHECK_EQ(sram_address(1, 4, 0), 0x100001u);

    ElectronRecord record{0xFFF, 5, 1, 0, 1};
    CHECK_EQ(fraction_x(record), 2047);
    CHECK_EQ(fraction_y(record), 2);
}

// =============================================================================
// Moment record
// =============================================================================

namespace {

Moments sample_moments() {
    Moments m;
    m.n = 1024;
    m.x_min = 1;
    m.x_max = 1023;
    m.y_min = 512;
    m.y_max = 1000;
    m.s_i = 0xFFFFF;
    m.s_ix = 0x3FFFFFFF;
    m.s_iy = 0x12345678;
    m.s_ixx = 0xFFFFFFFFFFull;
    m.s_iyy = 0x123456789Aull;
    m.s_ixy = 0x8000000001ull;
    m.oversized = true;
    return m;
}

bool same(const Moments& a, const Moments& b) {
    return a.n == b.n && a.x_min == b.x_min && a.x_max == b.x_max && a.y_min == b.y_min &&
           a.y_max == b.y_max && a.s_i == b.s_i && a.s_ix == b.s_ix && a.s_iy == b.s_iy &&
           a.s_ixx == b.s_ixx && a.s_iyy == b.s_iyy && a.s_ixy == b.s_ixy &&
           a.oversized == b.oversized;
}

}  // namespace

TEST(moment_record_layout) {
    Moments m = sample_moments();
    MomentRecord record = pack_moments(m);
    CHECK(same(unpack_moments(record), m));

    // single fields at their documented bit positions
    Moments one;
    one.n = 1;
    one.s_ixy = 1;
    MomentRecord r = pack_moments(one);
    CHECK_EQ(r[0], 1u);
    CHECK_EQ(r[1], 0u);
    CHECK_EQ(r[2], 0u);
    CHECK_EQ(r[3], uint64_t(1) << (211 - 192));

    one.s_ixy = 0;
    one.s_iy = 1;
    r = pack_moments(one);
    CHECK_EQ(r[1], uint64_t(1) << (101 - 64));

    one.s_iy = 0;
    one.oversized = true;
    r = pack_moments(one);
    CHECK_EQ(r[3], uint64_t(1) << (251 - 192));

    // seven 36-bit words
    auto words = moment_words(record);
    CHECK_EQ(words[0] & 0x7FF, 1024u);
    CHECK(moment_from_words(words) == record);
    CHECK_EQ(words[6] >> 35, 1u);
    CHECK_EQ((words[6] >> 34) & 1, 1u);
    CHECK_EQ((words[6] >> 33) & 1, 0u);

    m.s_i = 1 << 20;
    CHECK_THROWS(pack_moments(m));
    m = sample_moments();
    m.n = 0;
    CHECK_THROWS(pack_moments(m));
}

TEST(moment_addition_caps) {
    Moments a, b;
    a.n = 600;
    b.n = 600;
    a.s_i = 600 * 1000;
    b.s_i = 600 * 1000;
    a.x_min = 10;
    b.x_min = 5;
    Moments sum = add_moments(a, b);
    CHECK_EQ(sum.n, 1024u);
    CHECK(sum.oversized);
    CHECK_EQ(sum.s_i, 0xFFFFFu);
    CHECK_EQ(sum.x_min, 5);
}

// =============================================================================
// Seam ports
// =============================================================================

TEST(fragment_messages) {
    uint16_t left = fragment_id(3, 0x1FF), right = fragment_id(15, 1);
    CHECK_EQ(left, 0x7FF);
    CHECK_EQ(right, 0x1E01);

    Word72 edge = pack_fragment_edge(1023, true, left, false, right);
    CHECK_EQ(edge.high >> 4, FRAGMENT_EDGE);
    CHECK_EQ(edge.high & 0xF, 0xFu);  // row bits 67:64
    FragmentMessage message = unpack_fragment(edge);
    CHECK_EQ(message.row, 1023);
    CHECK(message.left_valid);
    CHECK_EQ(message.left_id, left);
    CHECK(!message.right_valid);
    CHECK_EQ(message.right_id, right);
    CHECK_EQ(edge.low & field_mask(30), 0u);

    Word72 merge = pack_fragment_merge(left, right);
    CHECK_EQ(merge.high, uint8_t(0x20 | (left >> 9)));
    CHECK_EQ(get_field(merge.low, 42, 13), right);
    message = unpack_fragment(merge);
    CHECK_EQ(message.merged_id, left);
    CHECK_EQ(message.root_id, right);

    MomentRecord record = pack_moments(sample_moments());
    auto completion = fragment_completion(right, 77, record);
    message = unpack_fragment(completion[0]);
    CHECK_EQ(message.type, FRAGMENT_COMPLETE);
    CHECK_EQ(message.root_id, right);
    CHECK_EQ(message.row, 77);
    CHECK(moment_from_beats({completion[1], completion[2], completion[3], completion[4]}) == record);
    CHECK_EQ(completion[4].low >> 60, 0u);

    Word72 end = pack_fragment_frame_end(0xABC);
    CHECK_EQ(end.high, 0x5A);
    CHECK_EQ(end.low >> 56, 0xBCu);
    CHECK_EQ(unpack_fragment(end).frame, 0xABC);

    Word72 bad;
    bad.high = 0x70;
    CHECK_THROWS(unpack_fragment(bad));
}

TEST(pixel_messages) {
    uint64_t word = pack_pixel_entry(0x1FFF, 1023, 512, 1023);
    CHECK_EQ(word >> 45, 1u);
    CHECK_EQ(get_field(word, 30, 2), 0u);
    PixelMessage message = unpack_pixel(word);
    CHECK_EQ(message.fragment_id, 0x1FFF);
    CHECK_EQ(message.x, 1023);
    CHECK_EQ(message.y, 512);
    CHECK_EQ(message.intensity, 1023);
    CHECK_EQ(pack_pixel_end(5), (uint64_t(2) << 45) | (uint64_t(5) << 32));
    CHECK_THROWS(pack_pixel_entry(0, 1024, 0, 0));
}

// =============================================================================
// Packet header
// =============================================================================

TEST(packet_header) {
    PacketHeader header;
    header.type = PACKET_FRACTION;
    header.flags = 1;
    header.sequence = 0x01020304;
    header.arg0 = 7;
    header.arg1 = 1048320u << 8;
    auto bytes = pack_header(header);
    const uint8_t expected[16] = {0xBD, 0x5D, 1, 1, 1, 2, 3, 4, 0, 0, 0, 7, 0x0F, 0xFF, 0x00, 0x00};
    for (int i = 0; i < 16; ++i) CHECK_EQ(bytes[i], expected[i]);
    PacketHeader back = unpack_header(bytes.data());
    CHECK_EQ(back.sequence, header.sequence);
    CHECK_EQ(back.arg1, header.arg1);
}
