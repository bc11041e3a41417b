// =============================================================================
// test_sensor_link.cpp : lane encoder and decoder
// =============================================================================
#include "random.hpp"
#include "sensor_link.hpp"
#include "test.hpp"

using namespace readout;

namespace {

SensorFrame random_frame(uint32_t number, uint16_t first_row, int rows, uint64_t seed) {
    Random64 random(seed);
    SensorFrame frame;
    frame.number = number;
    for (int r = 0; r < rows; ++r) {
        SensorRow row;
        row.number = uint16_t(first_row + r);
        for (int c = 0; c < SENSOR_COLUMNS; ++c)
            row.pixels.push_back(uint16_t(random.between(PIXEL_MIN, PIXEL_MAX)));
        frame.rows.push_back(row);
    }
    return frame;
}

bool same_frames(const std::vector<SensorFrame>& a, const std::vector<SensorFrame>& b) {
    if (a.size() != b.size()) return false;
    for (size_t f = 0; f < a.size(); ++f) {
        if (a[f].number != b[f].number || a[f].rows.size() != b[f].rows.size()) return false;
        if (a[f].status.partial != b[f].status.partial) return false;
        for (size_t r = 0; r < a[f].rows.size(); ++r)
            if (a[f].rows[r].number != b[f].rows[r].number || a[f].rows[r].pixels != b[f].rows[r].pixels)
                return false;
    }
    return true;
}

}  // namespace

TEST(link_row_words) {
    SensorFrame frame = random_frame(0, 777, 1, 5);
    auto rows = link_rows({frame});
    CHECK_EQ(rows.size(), 2u);
    CHECK(rows[0].frame_sync);

    auto sync = lane_row_words(rows[0], SIDE_LEFT, 3);
    CHECK_EQ(sync[0], 0x3FF);
    CHECK_EQ(sync[1], 0x000);
    CHECK_EQ(sync[2], 0x000);
    CHECK_EQ(sync[3], 0x30F);
    CHECK_EQ(sync[4], 0x200);
    CHECK_EQ(sync[5], 0x200);
    for (int w = 6; w < ROW_WORDS; ++w) CHECK_EQ(sync[w], 0x155);

    auto words = lane_row_words(rows[1], SIDE_RIGHT, 5);
    CHECK_EQ(words[3], 0x0F0);
    CHECK_EQ(words[4], 0x200 + (777 >> 5));
    CHECK_EQ(words[5], 0x200 + (777 & 31));
    for (int w = 6; w < 14; ++w) CHECK_EQ(words[w], 0x155);
    CHECK_EQ(words[14], frame.rows[0].pixels[512 + 5 * 64]);
    CHECK_EQ(words[77], frame.rows[0].pixels[512 + 5 * 64 + 63]);
    CHECK_EQ(lane_column(SIDE_LEFT, 7, 63), 511);

    rows[1].pixels[0] = 1020;
    CHECK_THROWS(lane_row_words(rows[1], SIDE_LEFT, 0));
}

TEST(link_bit_order) {
    SensorFrame frame = random_frame(0, 0, 1, 1);
    auto bits = encode_bits(link_rows({frame}), SIDE_LEFT);
    CHECK_EQ(bits[0].size(), size_t(2 * ROW_WORDS * LINK_WORD_BITS));
    for (int i = 0; i < 10; ++i) CHECK_EQ(bits[2][i], 1);
    for (int i = 10; i < 30; ++i) CHECK_EQ(bits[2][i], 0);
    // code 0x30F, MSB first
    const int code[10] = {1, 1, 0, 0, 0, 0, 1, 1, 1, 1};
    for (int i = 0; i < 10; ++i) CHECK_EQ(bits[2][30 + i], code[i]);
    // first pixel of the pixel row on lane 1 is column 64
    uint16_t pixel = 0;
    size_t base = size_t(ROW_WORDS + ROW_OVERHEAD_WORDS) * LINK_WORD_BITS;
    for (int i = 0; i < 10; ++i) pixel = uint16_t((pixel << 1) | bits[1][base + i]);
    CHECK_EQ(pixel, frame.rows[0].pixels[64]);
}

TEST(link_sync_unique) {
    // the 30-bit sync sequence appears only at the start of every row time
    std::vector<SensorFrame> frames = {random_frame(0, 10, 40, 3)};
    for (auto& row : frames[0].rows)
        for (int c = 0; c < SENSOR_COLUMNS; c += 7) row.pixels[c] = (c / 7) % 2 ? PIXEL_MAX : PIXEL_MIN;
    auto rows = link_rows(frames);
    auto bits = encode_bits(rows, SIDE_RIGHT);
    for (int lane = 0; lane < LANES_PER_SIDE; ++lane) {
        int found = 0;
        const auto& b = bits[lane];
        for (size_t start = 0; start + 30 <= b.size(); ++start) {
            bool match = true;
            for (int i = 0; i < 30 && match; ++i) match = b[start + i] == (i < 10 ? 1 : 0);
            if (match) {
                ++found;
                CHECK_EQ(start % (ROW_WORDS * LINK_WORD_BITS), 0u);
            }
        }
        CHECK_EQ(found, int(rows.size()));
    }
}

TEST(link_round_trip) {
    std::vector<SensorFrame> frames = {random_frame(0, 500, 4, 11), random_frame(1, 0, 3, 12),
                                       random_frame(2, 1020, 4, 13)};
    auto rows = link_rows(frames);

    LinkOptions left_options, right_options;
    left_options.skew_bits = {0, 3, 7, 19, 20, 1, 0, 10};
    left_options.invert = 0x81;
    right_options.skew_bits = {5, 0, 0, 0, 0, 0, 0, 13};

    auto left = decode_side(encode_bits(rows, SIDE_LEFT, left_options), left_options.invert);
    auto right = decode_side(encode_bits(rows, SIDE_RIGHT, right_options));
    CHECK_EQ(left.size(), rows.size());
    CHECK_EQ(right.size(), rows.size());
    auto decoded = assemble_frames(left, right, 0);
    CHECK(same_frames(decoded, frames));

    // polarity not undone: no sync is found
    CHECK(decode_side(encode_bits(rows, SIDE_LEFT, left_options)).empty());
}

TEST(link_decoder_flags_bad_row) {
    std::vector<SensorFrame> frames = {random_frame(4, 100, 5, 21)};
    auto rows = link_rows(frames);
    auto left_bits = encode_bits(rows, SIDE_LEFT);
    // break the row number of row 102 on lane 6
    size_t word5 = size_t(3 * ROW_WORDS + 5) * LINK_WORD_BITS;
    left_bits[6][word5 + 9] ^= 1;
    auto left = decode_side(left_bits);
    auto right = decode_side(encode_bits(rows, SIDE_RIGHT));
    CHECK_EQ(left.size(), rows.size());
    if (left.size() != rows.size()) return;
    CHECK(left[3].error);
    CHECK(!left[2].error);
    auto decoded = assemble_frames(left, right, 4);
    CHECK_EQ(decoded.size(), 1u);
    if (decoded.size() != 1) return;
    CHECK(decoded[0].status.partial);
    CHECK_EQ(decoded[0].status.first_lost_row, 102);
    CHECK_EQ(decoded[0].rows.size(), 2u);
}

TEST(link_stream_matches_whole) {
    std::vector<SensorFrame> frames = {random_frame(0, 7, 2, 31)};
    auto rows = link_rows(frames);
    LinkOptions options;
    options.skew_bits = {0, 0, 4, 0, 0, 0, 0, 9};
    options.invert = 0x10;
    auto whole = encode_bits(rows, SIDE_RIGHT, options);
    LaneBitStream stream(rows, SIDE_RIGHT, options);
    size_t count = 0;
    bool same = true;
    while (!stream.done()) {
        uint8_t bits = stream.next();
        for (int lane = 0; lane < LANES_PER_SIDE; ++lane)
            same = same && ((bits >> lane) & 1) == whole[lane][count];
        ++count;
    }
    CHECK(same);
    CHECK_EQ(count, whole[0].size());
    // idle afterwards: 0101 on lanes without inversion
    uint8_t a = stream.next(), b = stream.next();
    CHECK_EQ((a ^ b) & 0xEF, 0xEF);
}
