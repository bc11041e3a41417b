// =============================================================================
// test_pipeline.cpp : correction, labeling, moments and markers
// =============================================================================
#include <algorithm>
#include <set>

#include "pipeline.hpp"
#include "random.hpp"
#include "test.hpp"

using namespace readout;

namespace {

SensorRow flat_row(uint16_t number, uint16_t value) { return blank_row(number, value); }

// frame of dark rows at the offset level, with pixels set above it
SensorFrame dark_frame(uint32_t number, uint16_t first_row, int rows) {
    SensorFrame frame;
    frame.number = number;
    for (int r = 0; r < rows; ++r) frame.rows.push_back(flat_row(uint16_t(first_row + r), 100));
    return frame;
}

void set_pixel(SensorFrame& frame, int column, int row, uint16_t value) {
    for (auto& sensor_row : frame.rows)
        if (sensor_row.number == row) sensor_row.pixels[column] = value;
}

CorrectionSettings calibrated(uint16_t offset) {
    CorrectionSettings settings;
    settings.offsets.fill(offset);
    return settings;
}

}  // namespace

// =============================================================================
// Correction
// =============================================================================

TEST(correction_registers) {
    CHECK_EQ(hit_level_value(0x7FF), 2047);
    CHECK_EQ(hit_level_value(0x800), -2048);
    CHECK_EQ(hit_level_value(0xFFF), -1);
    CHECK_EQ(hit_level_value(20), 20);
    CHECK_EQ(common_mode_reciprocal(1), 65536u);
    CHECK_EQ(common_mode_reciprocal(3), 21845u);
    CHECK_EQ(common_mode_reciprocal(126), 520u);
    CHECK_EQ(common_mode_reciprocal(127), 516u);
    CHECK_EQ(common_mode_reciprocal(128), 512u);
    CHECK_THROWS(common_mode_reciprocal(0));
}

TEST(correction_common_mode) {
    // stripe 0: d = 3 except two hits of 200 and 50
    SensorRow row = flat_row(10, 103);
    row.pixels[5] = 300;
    row.pixels[6] = 150;
    // stripe 1: d = -5 except one hit
    for (int c = 128; c < 256; ++c) row.pixels[c] = 95;
    row.pixels[200] = 400;
    CorrectedRow out = correct_row(row, calibrated(100));

    CHECK_EQ(out.common_mode[0].count, 126);
    CHECK_EQ(out.common_mode[0].sum, 378);
    CHECK_EQ(out.common_mode[0].value, 2);  // (378 * 520) >> 16
    CHECK_EQ(out.value[5], 198);
    CHECK_EQ(out.intensity[5], 198);
    CHECK_EQ(out.intensity[6], 48);
    CHECK_EQ(out.intensity[7], 0);

    CHECK_EQ(out.common_mode[1].count, 127);
    CHECK_EQ(out.common_mode[1].sum, -635);
    CHECK_EQ(out.common_mode[1].value, -5);  // floor(-635 * 516 / 65536)
    CHECK_EQ(out.value[200], 305);
    CHECK_EQ(out.value[129], 0);

    // stripes 2 to 7 flat, n = 128, cm = 3
    CHECK_EQ(out.common_mode[7].count, 128);
    CHECK_EQ(out.common_mode[7].value, 3);
}

TEST(correction_round_down_switch) {
    // stripe 0 as above: 378 * 520 / 65536 = 2.999, 2 rounded down by default
    // and 3 rounded to nearest
    SensorRow row = flat_row(10, 103);
    row.pixels[5] = 300;
    row.pixels[6] = 150;
    CorrectionSettings settings = calibrated(100);
    settings.round_down_common_mode = false;
    CHECK_EQ(correct_row(row, settings).common_mode[0].value, 3);

    settings = calibrated(100);
    CHECK(settings.round_down_common_mode);
    CorrectedRow out = correct_row(row, settings);
    CHECK_EQ(out.common_mode[0].value, 2);
    CHECK_EQ(out.value[5], 198);
    CHECK_EQ(out.intensity[6], 48);
}

TEST(correction_negative_floor_and_clamp) {
    // stripe 2: d = -996 on 127 columns, one column at 1019 with offset 0
    CorrectionSettings settings = calibrated(0);
    for (int c = 256; c < 384; ++c) settings.offsets[c] = 1000;
    settings.offsets[300] = 0;
    SensorRow row = flat_row(0, 4);
    row.pixels[300] = 1019;
    CorrectedRow out = correct_row(row, settings);
    CHECK_EQ(out.common_mode[2].count, 127);
    CHECK_EQ(out.common_mode[2].sum, -126492);
    CHECK_EQ(out.common_mode[2].value, -996);  // -65237104 / 65536 = -995.4, floor
    CHECK_EQ(out.value[300], 2015);
    CHECK_EQ(out.intensity[300], 1023);

    // no non-hit pixel: cm = 0
    settings.hit_level = 0x800;  // -2048, nothing below it
    out = correct_row(row, settings);
    CHECK_EQ(out.common_mode[2].count, 0);
    CHECK_EQ(out.common_mode[2].value, 0);
}

TEST(correction_single_non_hit) {
    // stripe 3 all hits except column 400 with d = 7: cm = 7
    SensorRow row = flat_row(0, 500);
    row.pixels[400] = 107;
    CorrectedRow out = correct_row(row, calibrated(100));
    CHECK_EQ(out.common_mode[3].count, 1);
    CHECK_EQ(out.common_mode[3].value, 7);
    CHECK_EQ(out.value[401], 393);
}

TEST(correction_threshold_edges) {
    SensorRow row = flat_row(0, 100);
    row.pixels[10] = 120;  // c = 20 after cm = 0
    row.pixels[11] = 119;  // c = 19
    CorrectionSettings settings = calibrated(100);
    CorrectedRow out = correct_row(row, settings);
    CHECK_EQ(out.intensity[10], 20);
    CHECK_EQ(out.intensity[11], 0);

    // threshold 0 acts as 1
    settings.threshold = 0;
    row.pixels[10] = 100;
    row.pixels[11] = 101;
    out = correct_row(row, settings);
    CHECK_EQ(out.intensity[10], 0);
    CHECK_EQ(out.intensity[11], 1);
}

// =============================================================================
// Labeling and moments
// =============================================================================

TEST(labeling_connectivity) {
    SensorFrame frame = dark_frame(0, 500, 6);
    // diagonal pair across the stripe 0/1 edge: one blob
    set_pixel(frame, 127, 500, 300);
    set_pixel(frame, 128, 501, 300);
    // two pixels one column apart: two blobs
    set_pixel(frame, 300, 500, 300);
    set_pixel(frame, 302, 500, 300);
    // U shape joined in its last row across stripes 3 and 4
    set_pixel(frame, 510, 502, 300);
    set_pixel(frame, 514, 502, 300);
    set_pixel(frame, 510, 503, 300);
    set_pixel(frame, 514, 503, 300);
    for (int c = 510; c <= 514; ++c) set_pixel(frame, c, 504, 300);

    auto blobs = label_frame(correct_frame(frame, calibrated(100)));
    CHECK_EQ(blobs.size(), 4u);
    if (blobs.size() != 4) return;
    CHECK_EQ(blobs[0].pixels.size(), 2u);
    CHECK_EQ(blobs[0].moments.x_min, 127);
    CHECK_EQ(blobs[0].moments.x_max, 128);
    CHECK_EQ(blobs[1].pixels.size(), 1u);
    CHECK_EQ(blobs[2].pixels.size(), 1u);
    CHECK_EQ(blobs[3].pixels.size(), 9u);
    CHECK_EQ(blobs[3].moments.y_min, 502);
    CHECK_EQ(blobs[3].moments.y_max, 504);
}

TEST(labeling_independent_of_stripes) {
    // a random foreground pattern labeled whole and as a shifted copy gives the
    // same blob sizes, so stripe edges never split a blob
    Random64 random(77);
    SensorFrame frame = dark_frame(0, 0, 40);
    for (int i = 0; i < 3000; ++i)
        set_pixel(frame, int(random.below(1024)), int(random.below(40)), 200);
    auto blobs = label_frame(correct_frame(frame, calibrated(100)));

    SensorFrame shifted = frame;
    for (auto& row : shifted.rows) std::rotate(row.pixels.begin(), row.pixels.begin() + 64, row.pixels.end());
    // the rotation wraps, so compare only blobs away from the wrapped seam
    auto shifted_blobs = label_frame(correct_frame(shifted, calibrated(100)));
    std::multiset<size_t> sizes, shifted_sizes;
    for (const auto& blob : blobs)
        if (blob.moments.x_min >= 64 && blob.moments.x_max < 1023) sizes.insert(blob.pixels.size());
    for (const auto& blob : shifted_blobs)
        if (blob.moments.x_max < 1024 - 64 - 1) shifted_sizes.insert(blob.pixels.size());
    CHECK(sizes == shifted_sizes);
    CHECK(sizes.size() > 500);

    size_t pixels = 0;
    for (const auto& blob : blobs) pixels += blob.pixels.size();
    size_t foreground = 0;
    for (const auto& row : correct_frame(frame, calibrated(100)))
        for (auto value : row.intensity) foreground += value ? 1 : 0;
    CHECK_EQ(pixels, foreground);
}

TEST(moments_exact) {
    std::vector<BlobPixel> pixels = {{10, 20, 100}, {11, 20, 50}, {10, 21, 7}};
    Moments m = accumulate_moments(pixels);
    CHECK_EQ(m.n, 3u);
    CHECK_EQ(m.s_i, 157u);
    CHECK_EQ(m.s_ix, 100u * 10 + 50 * 11 + 7 * 10);
    CHECK_EQ(m.s_iy, 100u * 20 + 50 * 20 + 7 * 21);
    CHECK_EQ(m.s_ixx, 100u * 100 + 50 * 121 + 7 * 100);
    CHECK_EQ(m.s_iyy, 100u * 400 + 50 * 400 + 7 * 441);
    CHECK_EQ(m.s_ixy, 100u * 200 + 50 * 220 + 7 * 210);
    CHECK_EQ(m.x_min, 10);
    CHECK_EQ(m.x_max, 11);
    CHECK_EQ(m.y_max, 21);
    CHECK(!m.oversized);

    // largest sums fit their fields
    std::vector<BlobPixel> big;
    for (int i = 0; i < 1024; ++i) big.push_back({1023, 1023, 1023});
    m = accumulate_moments(big);
    CHECK(!m.oversized);
    MomentRecord record = pack_moments(m);
    CHECK_EQ(unpack_moments(record).s_ixy, 1023ull * 1023 * 1023 * 1024);
    big.push_back({0, 0, 1});
    m = accumulate_moments(big);
    CHECK(m.oversized);
    CHECK_EQ(m.n, 1024u);
    CHECK_EQ(m.x_min, 1023);
}

TEST(moments_match_estimator_library) {
#ifdef READOUT_WITH_ESTIMATOR
    Random64 random(5);
    for (int trial = 0; trial < 50; ++trial) {
        std::vector<BlobPixel> pixels;
        int count = int(random.between(1, 1100));
        for (int i = 0; i < count; ++i)
            pixels.push_back({uint16_t(random.below(1024)), uint16_t(random.below(1024)),
                              uint16_t(random.between(1, 1023))});
        Moments a = accumulate_moments(pixels), b = moments_of(pixels);
        CHECK(pack_moments(a) == pack_moments(b));
    }
#else
    SKIP("estimate_blob is not defined in model/src/estimator.cpp");
#endif
}

// =============================================================================
// Records and markers
// =============================================================================

TEST(marker_from_records) {
    SensorFrame frame;
    frame.number = 0x12345;
    frame.status.partial = true;
    frame.status.first_lost_row = 77;
    std::vector<ElectronRecord> records = {{1, 1, 10, 0x345, 1}, {2, 2, 20, 0x345, 3}, {3, 3, 30, 0x345, 2}};
    FrameMarker marker = frame_marker(frame, records, 4);
    CHECK_EQ(marker.frame_number, 0x12345u);
    CHECK_EQ(marker.flags(), 2u);
    CHECK_EQ(marker.first_lost_row, 77);
    CHECK_EQ(marker.electrons, 6u);
    CHECK_EQ(marker.multiple_blobs, 2u);
    CHECK_EQ(marker.oversized_blobs, 4u);
    CHECK_EQ(marker.timestamp, 0u);
    CHECK_EQ(marker.variant_drops, 0u);
}

TEST(frame_records) {
    SensorFrame frame = dark_frame(4097, 100, 8);
    set_pixel(frame, 50, 101, 400);
    set_pixel(frame, 51, 101, 300);
    set_pixel(frame, 640, 105, 250);
    // oversized: a band of 1025 pixels over 2 rows
    for (int c = 0; c < 1024; ++c) set_pixel(frame, c, 107, 200);

    PipelineSettings settings = default_pipeline_settings();
    settings.correction = calibrated(100);
    settings.correction.hit_level = 50;
    set_pixel(frame, 0, 106, 200);

#ifdef READOUT_WITH_ESTIMATOR
    FrameResult result = process_frame(frame, settings);
    CHECK_EQ(result.blobs.size(), 3u);
    CHECK_EQ(result.records.size(), 2u);
    CHECK_EQ(result.marker.oversized_blobs, 1u);
    for (const auto& record : result.records) {
        CHECK_EQ(record.frame, 1);
        CHECK(record.multiplicity >= 1);
    }
    CHECK(result.records.size() < 2 || record_less(result.records[0], result.records[1]));

    frame.status.dropped = true;
    result = process_frame(frame, settings);
    CHECK(result.records.empty());
    CHECK(result.marker.dropped);

    // not held by the event sort: the number and word 6 bit 2, nothing else
    frame.status.dropped = false;
    frame.status.partial = true;
    frame.status.first_lost_row = 104;
    frame.status.not_held = true;
    result = process_frame(frame, settings);
    CHECK(result.records.empty());
    CHECK_EQ(result.blobs.size(), 3u);
    CHECK_EQ(result.marker.frame_number, 4097u);
    CHECK(result.marker.not_held);
    CHECK_EQ(result.marker.flags(), 0u);
    CHECK_EQ(result.marker.first_lost_row, 0);
    CHECK_EQ(result.marker.oversized_blobs, 0u);
    CHECK_EQ(result.marker.electrons, 0u);
    CHECK_EQ(marker_word_payload(pack_marker(result.marker)[6]), 4u);
    CHECK(!result.marker.released_early);

    // released at the lag limit: word 6 bit 3 beside the frame's own fields
    frame.status.not_held = false;
    frame.status.released_early = true;
    result = process_frame(frame, settings);
    CHECK(result.marker.released_early);
    CHECK(result.marker.partial);
    CHECK_EQ(result.marker.first_lost_row, 104);
    CHECK_EQ(marker_word_payload(pack_marker(result.marker)[6]) & 0xF, 8u);
#else
    CHECK_THROWS(process_frame(frame, settings));
    frame.status.dropped = true;
    FrameResult result = process_frame(frame, settings);
    CHECK(result.records.empty());
    CHECK(result.marker.dropped);
#endif
}

TEST(labeling_row_gap) {
    // rows 10 and 12 are not adjacent, so the two pixels are two blobs
    SensorFrame frame;
    frame.rows = {flat_row(10, 100), flat_row(12, 100), flat_row(13, 100)};
    set_pixel(frame, 40, 10, 300);
    set_pixel(frame, 40, 12, 300);
    set_pixel(frame, 41, 13, 300);
    auto blobs = label_frame(correct_frame(frame, calibrated(100)));
    CHECK_EQ(blobs.size(), 2u);
    if (blobs.size() == 2) CHECK_EQ(blobs[1].pixels.size(), 2u);
}

TEST(oversized_and_tall_blobs) {
    // a column 513 rows tall and a 1025-pixel band: no record, both counted
    SensorFrame frame = dark_frame(3, 0, 600);
    for (int r = 0; r < 513; ++r) set_pixel(frame, 700, r, 300);
    for (int c = 0; c < 600; ++c) {
        set_pixel(frame, c, 550, 300);
        set_pixel(frame, c, 551, 300);
    }
    PipelineSettings settings = default_pipeline_settings();
    settings.correction = calibrated(100);
    settings.correction.hit_level = 50;
    FrameResult result = process_frame(frame, settings);
    CHECK_EQ(result.blobs.size(), 2u);
    CHECK(result.records.empty());
    CHECK_EQ(result.marker.oversized_blobs, 2u);
    CHECK_EQ(pack_marker(result.marker)[7] & 0xFFFF, 2u << 4);

    // 512 rows is not tall
    for (auto& blob : result.blobs) CHECK(blob.tall || blob.moments.oversized);
    set_pixel(frame, 700, 512, 100);
    auto blobs = label_frame(correct_frame(frame, settings.correction));
    CHECK_EQ(blobs.size(), 2u);
    if (blobs.size() == 2) CHECK(!blobs[0].tall);
}
