// =============================================================================
// formats.hpp : word formats, sizes and packing
// =============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "estimator.hpp"

namespace readout {

// =============================================================================
// Sizes and codes
// =============================================================================

// -- sensor link
constexpr int      LINK_WORD_BITS     = 10;
constexpr int      LANES_PER_SIDE     = 8;
constexpr int      COLUMNS_PER_LANE   = 64;
constexpr int      ROW_WORDS          = 78;
constexpr int      ROW_OVERHEAD_WORDS = 14;
constexpr uint16_t SYNC_WORD_0        = 0x3FF;
constexpr uint16_t SYNC_WORD_1        = 0x000;
constexpr uint16_t SYNC_WORD_2        = 0x000;
constexpr uint16_t CODE_ROW           = 0x0F0;
constexpr uint16_t CODE_FRAME         = 0x30F;
constexpr uint16_t ROW_NUMBER_BASE    = 0x200;
constexpr uint16_t TRAINING_WORD      = 0x155;
constexpr uint16_t PIXEL_MIN          = 4;
constexpr uint16_t PIXEL_MAX          = 1019;

// -- sensor geometry
constexpr int SENSOR_COLUMNS = 1024;
constexpr int SENSOR_ROWS    = 1024;
constexpr int SIDE_COLUMNS   = SENSOR_COLUMNS / 2;

// -- stripes
constexpr int STRIPES            = 8;
constexpr int STRIPE_COLUMNS     = 128;
constexpr int ROW_SPACING_CYCLES = 175;
constexpr int LABEL_BITS         = 9;
constexpr int GENERATION_BITS    = 4;
constexpr int FRAGMENT_ID_BITS   = LABEL_BITS + GENERATION_BITS;

// -- electron record
constexpr int RECORD_X_MSB         = 63;
constexpr int RECORD_X_LSB         = 52;
constexpr int RECORD_Y_MSB         = 51;
constexpr int RECORD_Y_LSB         = 40;
constexpr int RECORD_INTENSITY_MSB = 39;
constexpr int RECORD_INTENSITY_LSB = 28;
constexpr int RECORD_FRAME_MSB     = 27;
constexpr int RECORD_FRAME_LSB     = 16;
constexpr int RECORD_K_MSB         = 2;
constexpr int RECORD_K_LSB         = 0;
constexpr int MARKER_WORDS         = 9;

// -- frame flags
constexpr int FLAG_DROPPED       = 0;
constexpr int FLAG_PARTIAL       = 1;
constexpr int FLAG_LEFT_MISSING  = 2;
constexpr int FLAG_RIGHT_MISSING = 3;

// -- moment record
constexpr int MOMENT_BITS      = 252;
constexpr int MOMENT_N_LSB     = 0;
constexpr int MOMENT_XMIN_LSB  = 11;
constexpr int MOMENT_XMAX_LSB  = 21;
constexpr int MOMENT_YMIN_LSB  = 31;
constexpr int MOMENT_YMAX_LSB  = 41;
constexpr int MOMENT_SI_LSB    = 51;
constexpr int MOMENT_SIX_LSB   = 71;
constexpr int MOMENT_SIY_LSB   = 101;
constexpr int MOMENT_SIXX_LSB  = 131;
constexpr int MOMENT_SIYY_LSB  = 171;
constexpr int MOMENT_SIXY_LSB  = 211;
constexpr int MOMENT_OVERSIZED = 251;
constexpr int MOMENT_WORDS     = 7;
constexpr int BLOB_PIXEL_LIMIT  = 1024;
constexpr int BLOB_HEIGHT_LIMIT = 512;

// -- seam ports
constexpr unsigned FRAGMENT_EDGE      = 1;
constexpr unsigned FRAGMENT_MERGE     = 2;
constexpr unsigned FRAGMENT_COMPLETE  = 3;
constexpr unsigned FRAGMENT_MOMENT    = 4;
constexpr unsigned FRAGMENT_FRAME_END = 5;
constexpr unsigned PIXEL_ENTRY        = 1;
constexpr unsigned PIXEL_END          = 2;

// -- fraction
constexpr int FRACTION_COUNT_BITS = 9;
constexpr int FRACTION_WORD_BITS  = 36;
constexpr int SRAM_ADDRESS_BITS   = 21;
constexpr int FRACTION_SIZE       = 2048;
constexpr int FRACTION_COUNT_MAX  = 511;

// -- host link
constexpr uint16_t DATA_MAGIC            = 0xBD5D;
constexpr uint16_t REGISTER_MAGIC        = 0xBD5C;
constexpr uint16_t REGISTER_PORT         = 50000;
constexpr uint16_t DATA_SOURCE_PORT      = 50001;
constexpr uint8_t  PACKET_FRACTION       = 1;
constexpr uint8_t  PACKET_EVENT          = 2;
constexpr uint8_t  PACKET_MARKER         = 3;
constexpr int      FRACTION_PACKET_WORDS = 320;
constexpr int      EVENT_PACKET_WORDS    = 180;
constexpr int      PACKET_HEADER_BYTES   = 16;

// -- register defaults
constexpr uint16_t DEFAULT_THRESHOLD           = 20;
constexpr uint16_t DEFAULT_HIT_LEVEL           = 20;
constexpr int      DEFAULT_FRAMES_PER_FRACTION = 25;

// =============================================================================
// Bit fields
// =============================================================================

constexpr uint64_t field_mask(int width) {
    return width >= 64 ? ~uint64_t(0) : (uint64_t(1) << width) - 1;
}

constexpr uint64_t get_field(uint64_t word, int lsb, int width) {
    return (word >> lsb) & field_mask(width);
}

constexpr uint64_t put_field(uint64_t value, int lsb, int width) {
    return (value & field_mask(width)) << lsb;
}

constexpr uint64_t saturate(uint64_t value, int width) {
    return value > field_mask(width) ? field_mask(width) : value;
}

// 72-bit seam message, bits 71:64 in high
struct Word72 {
    uint64_t low  = 0;
    uint8_t  high = 0;
    bool operator==(const Word72& other) const { return low == other.low && high == other.high; }
    bool operator!=(const Word72& other) const { return !(*this == other); }
};

// =============================================================================
// Electron record and event word
// =============================================================================

struct ElectronRecord {
    uint16_t x_q2         = 0;  // unsigned 10.2
    uint16_t y_q2         = 0;  // unsigned 10.2
    uint16_t intensity    = 0;  // 1..4095
    uint16_t frame        = 0;  // low 12 bits of the frame number
    uint8_t  multiplicity = 0;  // 1..7

    bool operator==(const ElectronRecord& other) const;
    bool operator!=(const ElectronRecord& other) const { return !(*this == other); }
};

uint64_t       pack_record(const ElectronRecord& record);
ElectronRecord unpack_record(uint64_t word);
uint64_t       pack_event(const ElectronRecord& record, uint16_t scan);

// intensity 0 marks a marker word or a frame-end token
bool is_marker_word(uint64_t word);

// canonical order within a frame: y, then x, then intensity
bool record_less(const ElectronRecord& a, const ElectronRecord& b);
void sort_records(std::vector<ElectronRecord>& records);

// =============================================================================
// Frame marker
// =============================================================================

struct FrameMarker {
    uint32_t frame_number  = 0;
    bool     dropped       = false;
    bool     partial       = false;
    bool     left_missing  = false;
    bool     right_missing = false;
    uint64_t timestamp     = 0;  // 48 bits
    uint16_t scan          = 0;
    uint16_t first_lost_row = 0;

    // word 6 bits 0 and 1, set only with the hot-pixel list switched on
    bool list_half = false;
    bool list_open = false;

    // word 6 bit 2, the frame's records, counts and flags lost in the event sort
    bool not_held = false;

    // word 6 bit 3, the frame released at the event sort's lag limit
    bool released_early = false;

    // counters, saturated when packed
    uint64_t electrons           = 0;
    uint64_t label_overflows     = 0;
    uint64_t ring_overflows      = 0;
    uint64_t queue_overflows     = 0;
    uint64_t fragment_overflows  = 0;
    uint64_t sort_overflows      = 0;
    uint64_t fifo_overflows      = 0;
    uint64_t multiple_blobs      = 0;
    uint64_t oversized_blobs     = 0;
    uint64_t variant_drops       = 0;
    uint64_t variant_saturations = 0;

    unsigned flags() const;
};

using MarkerWords = std::array<uint64_t, MARKER_WORDS>;

uint64_t    marker_payload(const FrameMarker& marker, int index);
uint64_t    marker_word(int index, uint16_t frame, uint64_t payload);
int         marker_index(uint64_t word);
uint64_t    marker_word_payload(uint64_t word);
MarkerWords pack_marker(const FrameMarker& marker);
FrameMarker unpack_marker(const MarkerWords& words);

// timestamp, scan position and word 8, as the variant core fills them
void fill_variant_fields(FrameMarker& marker, uint64_t timestamp, uint16_t scan,
                         uint64_t variant_drops, uint64_t variant_saturations);

// =============================================================================
// Stripe frame-end token
// =============================================================================

struct FrameEndToken {
    uint16_t label_overflows = 0;  // 12 bits, saturating
    uint16_t ring_overflows  = 0;  // 12 bits, saturating
    uint16_t frame           = 0;  // 12 bits
    uint16_t queue_overflows = 0;  // 8 bits, saturating
    uint16_t oversized_blobs = 0;  // 8 bits, saturating
};

uint64_t      pack_frame_end(const FrameEndToken& token);
FrameEndToken unpack_frame_end(uint64_t word);

// =============================================================================
// Fraction word and SRAM address
// =============================================================================

using FractionCounts = std::array<uint16_t, 4>;  // X = 4w .. 4w+3

uint64_t       pack_fraction_word(const FractionCounts& counts);
FractionCounts unpack_fraction_word(uint64_t word);

// super-resolution position, twice the sensor position rounded down
uint16_t fraction_x(const ElectronRecord& record);
uint16_t fraction_y(const ElectronRecord& record);

uint32_t sram_address(unsigned bank, unsigned x, unsigned y);

// =============================================================================
// Moment record
// =============================================================================

using MomentRecord = std::array<uint64_t, 4>;  // bits 251:0, word 0 holds 63:0

MomentRecord                          pack_moments(const Moments& moments);
Moments                               unpack_moments(const MomentRecord& record);
std::array<uint64_t, MOMENT_WORDS>    moment_words(const MomentRecord& record);
MomentRecord                          moment_from_words(const std::array<uint64_t, MOMENT_WORDS>& words);
Moments                               add_moments(const Moments& a, const Moments& b);

// =============================================================================
// Seam ports
// =============================================================================

uint16_t fragment_id(unsigned generation, unsigned label);

struct FragmentMessage {
    unsigned type        = 0;
    uint16_t row         = 0;  // EDGE, COMPLETE
    bool     left_valid  = false;
    uint16_t left_id     = 0;
    bool     right_valid = false;
    uint16_t right_id    = 0;
    uint16_t merged_id   = 0;  // MERGE
    uint16_t root_id     = 0;  // MERGE, COMPLETE
    uint64_t moment_data = 0;  // MOMENT
    uint16_t frame       = 0;  // FRAME_END
};

Word72 pack_fragment_edge(uint16_t row, bool left_valid, uint16_t left_id, bool right_valid,
                          uint16_t right_id);
Word72 pack_fragment_merge(uint16_t merged_id, uint16_t root_id);
Word72 pack_fragment_complete(uint16_t root_id, uint16_t row);
Word72 pack_fragment_moment(const MomentRecord& record, int beat);
Word72 pack_fragment_frame_end(uint16_t frame);
FragmentMessage unpack_fragment(const Word72& word);

// COMPLETE followed by its four MOMENT beats
std::array<Word72, 5> fragment_completion(uint16_t root_id, uint16_t row, const MomentRecord& record);
MomentRecord          moment_from_beats(const std::array<Word72, 4>& beats);

struct PixelMessage {
    unsigned type        = 0;
    uint16_t fragment_id = 0;
    uint16_t x           = 0;
    uint16_t y           = 0;
    uint16_t intensity   = 0;
};

uint64_t     pack_pixel_entry(uint16_t fragment_id, uint16_t x, uint16_t y, uint16_t intensity);
uint64_t     pack_pixel_end(uint16_t fragment_id);
PixelMessage unpack_pixel(uint64_t word);

// =============================================================================
// Packet header
// =============================================================================

struct PacketHeader {
    uint16_t magic    = DATA_MAGIC;
    uint8_t  type     = 0;
    uint8_t  flags    = 0;
    uint32_t sequence = 0;
    uint32_t arg0     = 0;
    uint32_t arg1     = 0;
};

std::array<uint8_t, PACKET_HEADER_BYTES> pack_header(const PacketHeader& header);
PacketHeader                            unpack_header(const uint8_t* bytes);

// big-endian byte access
void     put_be(std::vector<uint8_t>& out, uint64_t value, int bytes);
uint64_t get_be(const uint8_t* bytes, int count);

}  // namespace readout
