// =============================================================================
// test_hot_pixel.cpp : hot-pixel list walk, halves and markers
// =============================================================================
#include <algorithm>
#include <set>
#include <utility>

#include "pipeline.hpp"
#include "random.hpp"
#include "test.hpp"

using namespace readout;

namespace {

using Pixel = std::pair<int, int>;  // sensor column, row

constexpr uint16_t DARK = 100;
constexpr uint16_t HOT  = 1000;

SensorFrame dark_frame(uint32_t number, int first_row, int rows) {
    SensorFrame frame;
    frame.number = number;
    for (int r = 0; r < rows; ++r) frame.rows.push_back(blank_row(uint16_t(first_row + r), DARK));
    return frame;
}

void set_pixel(SensorFrame& frame, int column, int row, uint16_t value) {
    for (auto& sensor_row : frame.rows)
        if (sensor_row.number == row) sensor_row.pixels[size_t(column)] = value;
}

PipelineSettings settings(bool list) {
    PipelineSettings result = default_pipeline_settings();
    result.correction.offsets.fill(DARK);
    result.correction.hot_pixel_list = list;
    return result;
}

// entries of one stripe in the given order, end word unless 256
void load_list(HotPixelTables& tables, int stripe, const std::vector<Pixel>& pixels) {
    for (size_t n = 0; n < pixels.size(); ++n) {
        int column = pixels[n].first - stripe * STRIPE_COLUMNS;
        tables.write(hot_pixel_address(stripe, hot_pixel_word(int(n))),
                     hot_pixel_entry(pixels[n].second, column));
    }
    if (pixels.size() < size_t(HOT_PIXEL_WORDS))
        tables.write(hot_pixel_address(stripe, hot_pixel_word(int(pixels.size()))), HOT_PIXEL_END);
}

void end_all(HotPixelTables& tables) {
    for (int s = 0; s < STRIPES; ++s) load_list(tables, s, {});
}

void commit(HotPixelTables& tables) { tables.write(0, hot_pixel_commit(1 - tables.list_half)); }

std::vector<Pixel> sorted_by_key(std::vector<Pixel> pixels) {
    std::sort(pixels.begin(), pixels.end(), [](const Pixel& a, const Pixel& b) {
        return a.second * STRIPE_COLUMNS + a.first % STRIPE_COLUMNS <
               b.second * STRIPE_COLUMNS + b.first % STRIPE_COLUMNS;
    });
    return pixels;
}

struct Outcome {
    FrameResult               result;
    std::vector<CorrectedRow> rows;
};

// the frame through the pipeline, and its rows walked again over the half it used
Outcome run(const SensorFrame& frame, const PipelineSettings& pipeline, HotPixelTables& tables) {
    Outcome outcome;
    outcome.result = process_frame(frame, pipeline, tables);
    HotPixelWalk walk;
    walk.tables = &tables;
    outcome.rows = correct_frame(frame, pipeline.correction, &walk);
    return outcome;
}

// A listed pixel is left out of n and S and has intensity 0. Every other pixel
// is corrected as usual.
int listed_mismatches(const SensorFrame& frame, const std::vector<CorrectedRow>& rows,
                      const std::set<Pixel>& listed) {
    int mismatches = 0;
    int level = hit_level_value(DEFAULT_HIT_LEVEL);
    for (size_t r = 0; r < rows.size(); ++r) {
        const SensorRow& raw = frame.rows[r];
        for (int s = 0; s < STRIPES; ++s) {
            int count = 0;
            int64_t sum = 0;
            bool mask[STRIPE_COLUMNS];
            int d[STRIPE_COLUMNS];
            for (int i = 0; i < STRIPE_COLUMNS; ++i) {
                int column = s * STRIPE_COLUMNS + i;
                d[i] = int(raw.pixels[size_t(column)]) - DARK;
                mask[i] = listed.count({column, raw.number}) > 0;
                if (d[i] < level && !mask[i]) {
                    ++count;
                    sum += d[i];
                }
            }
            const StripeCommonMode& mode = rows[r].common_mode[size_t(s)];
            StripeCommonMode expected = stripe_common_mode(d, DEFAULT_HIT_LEVEL, true, mask);
            if (mode.count != count || mode.sum != sum || mode.value != expected.value) ++mismatches;

            for (int i = 0; i < STRIPE_COLUMNS; ++i) {
                int column = s * STRIPE_COLUMNS + i;
                int c = d[i] - mode.value;
                int intensity = mask[i] || c < DEFAULT_THRESHOLD ? 0 : std::min(c, 1023);
                if (rows[r].value[size_t(column)] != c || rows[r].intensity[size_t(column)] != intensity)
                    ++mismatches;
            }
        }
    }
    return mismatches;
}

int blob_pixels_in(const FrameResult& result, const std::set<Pixel>& pixels) {
    int found = 0;
    for (const auto& blob : result.blobs)
        for (const auto& pixel : blob.pixels) found += int(pixels.count({pixel.x, pixel.y}));
    return found;
}

bool same_blobs(const std::vector<Blob>& a, const std::vector<Blob>& b) {
    if (a.size() != b.size()) return false;
    for (size_t i = 0; i < a.size(); ++i) {
        const Moments& x = a[i].moments;
        const Moments& y = b[i].moments;
        if (a[i].pixels.size() != b[i].pixels.size() || x.n != y.n || x.s_i != y.s_i || x.s_ix != y.s_ix ||
            x.s_iy != y.s_iy || x.s_ixx != y.s_ixx || x.s_iyy != y.s_iyy || x.s_ixy != y.s_ixy ||
            x.x_min != y.x_min || x.x_max != y.x_max || x.y_min != y.y_min || x.y_max != y.y_max)
            return false;
        for (size_t p = 0; p < a[i].pixels.size(); ++p)
            if (a[i].pixels[p].x != b[i].pixels[p].x || a[i].pixels[p].y != b[i].pixels[p].y ||
                a[i].pixels[p].intensity != b[i].pixels[p].intensity)
                return false;
    }
    return true;
}

SensorFrame noisy_frame(uint32_t number, int first_row, int rows, uint64_t seed) {
    SensorFrame frame = dark_frame(number, first_row, rows);
    Random64 random(seed);
    for (auto& row : frame.rows)
        for (auto& pixel : row.pixels) pixel = uint16_t(DARK + random.noise(3));
    for (int b = 0; b < 12; ++b) {
        int x = int(random.between(2, 1020)), y = first_row + int(random.between(1, rows - 3));
        for (int dy = 0; dy < 2; ++dy)
            for (int dx = 0; dx < 2; ++dx) set_pixel(frame, x + dx, y + dy, uint16_t(DARK + 150 + 40 * dx));
    }
    return frame;
}

}  // namespace

// =============================================================================
// List words and markers
// =============================================================================

TEST(hot_pixel_word_order) {
    const int first[] = {0x00, 0x01, 0x02, 0x04, 0x08, 0x11, 0x23, 0x47, 0x8E, 0x1C};
    for (int n = 0; n < 10; ++n) CHECK_EQ(hot_pixel_word(n), first[n]);
    CHECK_EQ(hot_pixel_word(255), 0x80);
    CHECK_EQ(hot_pixel_next_word(0x80), 0x00);

    std::set<int> words;
    for (int n = 0; n < HOT_PIXEL_WORDS; ++n) words.insert(hot_pixel_word(n));
    CHECK_EQ(words.size(), 256u);
    CHECK_THROWS(hot_pixel_word(256));

    CHECK_EQ(hot_pixel_entry(1023, 127), 0x3FFFFu);
    CHECK_EQ(hot_pixel_entry(0, 0), 0x20000u);
    CHECK_EQ(hot_pixel_entry(5, 3), 0x20000u | 5u << 7 | 3u);
    CHECK_EQ(hot_pixel_commit(1), 0x10001u);
    CHECK_EQ(hot_pixel_address(7, 0x80), 0x780u);
}

TEST(hot_pixel_marker_bits) {
    FrameMarker marker;
    marker.frame_number = 9;
    marker.sort_overflows = 3;
    marker.fifo_overflows = 4;
    uint64_t plain = marker_word_payload(pack_marker(marker)[6]);
    CHECK_EQ(plain & 0xF, 0u);

    marker.list_half = true;
    CHECK_EQ(marker_word_payload(pack_marker(marker)[6]), plain | 1);
    marker.list_half = false;
    marker.list_open = true;
    CHECK_EQ(marker_word_payload(pack_marker(marker)[6]), plain | 2);
    marker.list_open = false;
    marker.not_held = true;
    CHECK_EQ(marker_word_payload(pack_marker(marker)[6]), plain | 4);
    CHECK(unpack_marker(pack_marker(marker)).not_held);
    marker.not_held = false;
    marker.released_early = true;
    CHECK_EQ(marker_word_payload(pack_marker(marker)[6]), plain | 8);
    CHECK(unpack_marker(pack_marker(marker)).released_early);
    marker.released_early = false;
    marker.list_open = true;

    marker.list_half = true;
    FrameMarker back = unpack_marker(pack_marker(marker));
    CHECK(back.list_half && back.list_open);
    CHECK_EQ(back.sort_overflows, 3u);
    CHECK_EQ(back.fifo_overflows, 4u);
    for (int i = 0; i < MARKER_WORDS; ++i)
        if (i != 6) CHECK_EQ(pack_marker(marker)[size_t(i)], pack_marker(unpack_marker(pack_marker(marker)))[size_t(i)]);
}

// =============================================================================
// Walk
// =============================================================================

TEST(hot_pixel_empty_list) {
    SensorFrame frame = noisy_frame(4, 0, 120, 41);

    // configuration state, every word zero
    HotPixelTables tables;
    Outcome on = run(frame, settings(true), tables);
    FrameResult off = process_frame(frame, settings(false));
    CHECK(!off.records.empty());
    CHECK(on.result.records == off.records);
    CHECK(pack_marker(on.result.marker) == pack_marker(off.marker));
    CHECK(same_blobs(on.result.blobs, off.blobs));
    CHECK_EQ(listed_mismatches(frame, on.rows, {}), 0);

    // committed end words, only the half bit differs
    end_all(tables);
    commit(tables);
    Outcome committed = run(frame, settings(true), tables);
    CHECK(committed.result.records == off.records);
    CHECK(committed.result.marker.list_half);
    CHECK(!committed.result.marker.list_open);
    MarkerWords a = pack_marker(committed.result.marker), b = pack_marker(off.marker);
    for (int i = 0; i < MARKER_WORDS; ++i)
        CHECK_EQ(a[size_t(i)] ^ b[size_t(i)], i == 6 ? 1u : 0u);

    // switch off, the tables are left alone
    commit(tables);
    CHECK(tables.pending);
    HotPixelTables before = tables;
    FrameResult untouched = process_frame(frame, settings(false), tables);
    CHECK(tables.pending);
    CHECK_EQ(tables.list_half, before.list_half);
    CHECK(pack_marker(untouched.marker) == pack_marker(off.marker));
}

TEST(hot_pixel_random_256) {
    Random64 random(256);
    std::set<Pixel> listed;
    HotPixelTables tables;

    // full list in stripe 4, random lists elsewhere
    for (int s = 0; s < STRIPES; ++s) {
        size_t length = s == 4 ? 256 : size_t(random.below(60));
        std::set<Pixel> mine;
        while (mine.size() < length)
            mine.insert({s * STRIPE_COLUMNS + int(random.below(128)), int(random.below(300))});
        listed.insert(mine.begin(), mine.end());
        load_list(tables, s, sorted_by_key({mine.begin(), mine.end()}));
    }
    commit(tables);
    std::vector<Pixel> stripe4;
    for (const auto& pixel : listed)
        if (pixel.first / STRIPE_COLUMNS == 4) stripe4.push_back(pixel);
    Pixel last = sorted_by_key(stripe4).back();
    CHECK_EQ(tables.words[1][4][0x80], hot_pixel_entry(last.second, last.first - 4 * STRIPE_COLUMNS));

    // listed pixels hot or low, others with hits and noise
    SensorFrame frame = noisy_frame(1, 0, 300, 7);
    int low = 0;
    std::set<Pixel> hot;
    for (const auto& pixel : listed) {
        bool is_hot = ++low % 3 != 0;
        set_pixel(frame, pixel.first, pixel.second, is_hot ? HOT : DARK + 10);
        if (is_hot) hot.insert(pixel);
    }
    for (int i = 0; i < 200; ++i)
        set_pixel(frame, int(random.below(1024)), int(random.below(300)), uint16_t(DARK + 60));

    Outcome outcome = run(frame, settings(true), tables);
    CHECK_EQ(listed_mismatches(frame, outcome.rows, listed), 0);
    CHECK_EQ(blob_pixels_in(outcome.result, listed), 0);
    CHECK(outcome.result.marker.list_half);
    CHECK(!outcome.result.marker.list_open);

    // the same frame without the list finds them
    CHECK_EQ(blob_pixels_in(process_frame(frame, settings(false)), listed), int(hot.size()));
}

TEST(hot_pixel_row_of_128) {
    HotPixelTables tables;
    std::vector<Pixel> list;
    for (int i = 0; i < 128; ++i) list.push_back({3 * STRIPE_COLUMNS + i, 40});
    Random64 random(128);
    std::set<Pixel> later;
    while (later.size() < 128) later.insert({3 * STRIPE_COLUMNS + int(random.below(128)), 41 + int(random.below(200))});
    for (const auto& pixel : sorted_by_key({later.begin(), later.end()})) list.push_back(pixel);
    end_all(tables);
    load_list(tables, 3, list);
    commit(tables);

    SensorFrame frame = dark_frame(2, 0, 260);
    for (const auto& pixel : list) set_pixel(frame, pixel.first, pixel.second, HOT);
    set_pixel(frame, 3 * STRIPE_COLUMNS + 5, 39, HOT);

    Outcome outcome = run(frame, settings(true), tables);
    std::set<Pixel> listed(list.begin(), list.end());
    CHECK_EQ(listed_mismatches(frame, outcome.rows, listed), 0);
    CHECK_EQ(outcome.rows[40].common_mode[3].count, 0);
    CHECK_EQ(outcome.result.blobs.size(), 1u);
    CHECK(!outcome.result.marker.list_open);
}

TEST(hot_pixel_column_256) {
    HotPixelTables tables;
    std::vector<Pixel> list;
    for (int row = 0; row < 256; ++row) list.push_back({5 * STRIPE_COLUMNS + 17, row});
    end_all(tables);
    load_list(tables, 5, list);
    commit(tables);

    SensorFrame frame = dark_frame(3, 0, 300);
    for (const auto& pixel : list) set_pixel(frame, pixel.first, pixel.second, HOT);
    for (int row = 250; row < 260; ++row) set_pixel(frame, 5 * STRIPE_COLUMNS + 18, row, HOT);

    Outcome outcome = run(frame, settings(true), tables);
    CHECK_EQ(listed_mismatches(frame, outcome.rows, {list.begin(), list.end()}), 0);
    CHECK_EQ(outcome.result.blobs.size(), 1u);
    CHECK(!outcome.result.marker.list_open);
    CHECK_EQ(blob_pixels_in(process_frame(frame, settings(false)), {list.begin(), list.end()}), 256);
}

TEST(hot_pixel_seam) {
    HotPixelTables tables;
    end_all(tables);
    load_list(tables, 1, {{255, 20}});
    load_list(tables, 2, {{256, 20}, {256, 21}});
    commit(tables);

    // a run across the seam, and the same columns one stripe over
    SensorFrame frame = dark_frame(5, 10, 20);
    for (int column = 252; column <= 259; ++column) set_pixel(frame, column, 20, HOT);
    for (int column = 126; column <= 129; ++column) set_pixel(frame, column, 20, HOT);
    set_pixel(frame, 0, 20, HOT);
    set_pixel(frame, 256, 21, DARK + 10);

    Outcome outcome = run(frame, settings(true), tables);
    std::set<Pixel> listed = {{255, 20}, {256, 20}, {256, 21}};
    CHECK_EQ(listed_mismatches(frame, outcome.rows, listed), 0);
    CHECK_EQ(blob_pixels_in(outcome.result, listed), 0);
    CHECK_EQ(outcome.result.blobs.size(), 4u);  // 0, 126..129, 252..254, 257..259
    CHECK_EQ(outcome.rows[11].common_mode[2].count, 127);
    CHECK(!outcome.result.marker.list_open);
}

TEST(hot_pixel_first_last_rows) {
    HotPixelTables tables;
    std::set<Pixel> listed;
    for (int s = 0; s < STRIPES; ++s) {
        std::vector<Pixel> list = {{s * STRIPE_COLUMNS, 0},
                                   {s * STRIPE_COLUMNS + 127, 0},
                                   {s * STRIPE_COLUMNS, 1023},
                                   {s * STRIPE_COLUMNS + 127, 1023}};
        load_list(tables, s, list);
        listed.insert(list.begin(), list.end());
    }
    commit(tables);

    SensorFrame frame = dark_frame(6, 0, 1024);
    for (const auto& pixel : listed) set_pixel(frame, pixel.first, pixel.second, HOT);

    Outcome outcome = run(frame, settings(true), tables);
    CHECK_EQ(listed_mismatches(frame, outcome.rows, listed), 0);
    CHECK(outcome.result.blobs.empty());
    CHECK(!outcome.result.marker.list_open);
    CHECK(outcome.result.records.empty());
}

TEST(hot_pixel_track_crossing) {
    HotPixelTables tables;
    end_all(tables);
    load_list(tables, 0, {{30, 50}, {61, 71}});
    commit(tables);

    // a track one pixel wide along row 50, a 3 x 3 blob around (61, 71)
    SensorFrame frame = dark_frame(7, 0, 100);
    for (int column = 20; column <= 40; ++column) set_pixel(frame, column, 50, uint16_t(DARK + 150 + column));
    for (int dy = 0; dy < 3; ++dy)
        for (int dx = 0; dx < 3; ++dx) set_pixel(frame, 60 + dx, 70 + dy, uint16_t(DARK + 200 + 50 * dy + dx));

    // measured as if the listed pixels had received no charge
    SensorFrame reference = frame;
    set_pixel(reference, 30, 50, DARK);
    set_pixel(reference, 61, 71, DARK);

    Outcome outcome = run(frame, settings(true), tables);
    FrameResult expected = process_frame(reference, settings(false));
    CHECK_EQ(outcome.result.blobs.size(), 3u);
    CHECK(same_blobs(outcome.result.blobs, expected.blobs));
    CHECK(outcome.result.records == expected.records);
    CHECK_EQ(process_frame(frame, settings(false)).blobs.size(), 2u);
}

TEST(hot_pixel_hot_every_frame) {
    HotPixelTables tables;
    end_all(tables);
    load_list(tables, 2, {{300, 77}});
    commit(tables);

    uint64_t listed_electrons = 0, unlisted_electrons = 0;
    for (uint32_t number = 10; number < 16; ++number) {
        SensorFrame frame = noisy_frame(number, 0, 160, number);
        set_pixel(frame, 300, 77, 1019);
        for (int dy = -1; dy <= 1; ++dy)
            for (int dx = -1; dx <= 1; ++dx)
                if (dx || dy) set_pixel(frame, 300 + dx, 77 + dy, DARK);
        SensorFrame reference = frame;
        set_pixel(reference, 300, 77, DARK);

        Outcome outcome = run(frame, settings(true), tables);
        FrameResult expected = process_frame(reference, settings(false));
        FrameResult unlisted = process_frame(frame, settings(false));
        CHECK(outcome.result.records == expected.records);
        CHECK_EQ(outcome.result.marker.electrons, expected.marker.electrons);
        CHECK_EQ(blob_pixels_in(outcome.result, {{300, 77}}), 0);
        listed_electrons += outcome.result.marker.electrons;
        unlisted_electrons += unlisted.marker.electrons;
    }
    CHECK(unlisted_electrons >= listed_electrons + 6);
}

TEST(hot_pixel_out_of_order) {
    HotPixelTables tables;
    end_all(tables);
    load_list(tables, 2, {{257, 5}, {265, 5}, {259, 5}, {256, 6}});   // unsorted third entry
    load_list(tables, 4, {{519, 7}, {519, 7}, {520, 8}});              // repeated entry
    load_list(tables, 6, {{770, 3}, {771, 3}});                        // sorted
    commit(tables);

    SensorFrame frame = dark_frame(8, 0, 20);
    std::set<Pixel> all = {{257, 5}, {265, 5}, {259, 5}, {256, 6}, {519, 7}, {520, 8}, {770, 3}, {771, 3}};
    for (const auto& pixel : all) set_pixel(frame, pixel.first, pixel.second, HOT);

    Outcome outcome = run(frame, settings(true), tables);
    std::set<Pixel> listed = {{257, 5}, {265, 5}, {519, 7}, {770, 3}, {771, 3}};
    CHECK_EQ(listed_mismatches(frame, outcome.rows, listed), 0);
    CHECK_EQ(blob_pixels_in(outcome.result, {{259, 5}, {256, 6}, {520, 8}}), 3);
    CHECK(outcome.result.marker.list_open);

    // every frame the same, the walk starts again at frame_start
    Outcome again = run(frame, settings(true), tables);
    CHECK_EQ(listed_mismatches(frame, again.rows, listed), 0);
    CHECK(again.result.marker.list_open);

    // rows 500 to 529 with a list for them, then with an entry in row 10
    end_all(tables);
    load_list(tables, 0, {{7, 510}, {8, 520}});
    commit(tables);
    SensorFrame high = dark_frame(9, 500, 30);
    set_pixel(high, 7, 510, HOT);
    set_pixel(high, 8, 520, HOT);
    Outcome fitting = run(high, settings(true), tables);
    CHECK_EQ(listed_mismatches(high, fitting.rows, {{7, 510}, {8, 520}}), 0);
    CHECK(!fitting.result.marker.list_open);

    end_all(tables);
    load_list(tables, 0, {{5, 10}, {7, 510}, {8, 520}});
    commit(tables);
    Outcome stopped = run(high, settings(true), tables);
    CHECK_EQ(listed_mismatches(high, stopped.rows, {}), 0);
    CHECK_EQ(stopped.result.blobs.size(), 2u);
    CHECK(stopped.result.marker.list_open);

    // 256 entries whose last row the frame does not bring
    std::vector<Pixel> full;
    for (int row = 500; row < 532; ++row)
        for (int column = 0; column < 8; ++column) full.push_back({column, row});
    end_all(tables);
    load_list(tables, 0, full);
    commit(tables);
    Outcome short_frame = run(high, settings(true), tables);
    CHECK_EQ(listed_mismatches(high, short_frame.rows, {full.begin(), full.end() - 16}), 0);
    CHECK(short_frame.result.marker.list_open);

    // a dropped frame takes no pixel and reports no open list, the next
    // frame walks the same list again
    SensorFrame dropped = dark_frame(10, 0, 0);
    dropped.status.dropped = true;
    CHECK(!run(dropped, settings(true), tables).result.marker.list_open);
    CHECK(run(high, settings(true), tables).result.marker.list_open);
    end_all(tables);
    commit(tables);
    CHECK(!run(dropped, settings(true), tables).result.marker.list_open);
}

// =============================================================================
// Halves and commits
// =============================================================================

TEST(hot_pixel_commit_between_frames) {
    HotPixelTables tables;
    const Pixel a = {5, 10}, b = {8, 11}, a_last = {900, 89};

    auto frame_with_both = [&](uint32_t number) {
        SensorFrame frame = dark_frame(number, 10, 80);
        set_pixel(frame, a.first, a.second, HOT);
        set_pixel(frame, b.first, b.second, HOT);
        set_pixel(frame, a_last.first, a_last.second, HOT);
        return frame;
    };
    auto listed_in = [&](const Outcome& outcome, std::set<Pixel> listed) {
        return listed_mismatches(frame_with_both(0), outcome.rows, listed) == 0 &&
               blob_pixels_in(outcome.result, listed) == 0 &&
               outcome.result.blobs.size() == 3 - listed.size();
    };

    // list A into half 1, not yet committed
    end_all(tables);
    load_list(tables, 0, {a});
    load_list(tables, 7, {a_last});
    Outcome first = run(frame_with_both(1), settings(true), tables);
    CHECK(listed_in(first, {}));
    CHECK(!first.result.marker.list_half);

    // committed, used from the next frame start, named in that frame's marker
    commit(tables);
    Outcome second = run(frame_with_both(2), settings(true), tables);
    CHECK(listed_in(second, {a, a_last}));
    CHECK(second.result.marker.list_half);

    // list B into half 0 while A is in use
    end_all(tables);
    load_list(tables, 0, {b});
    Outcome third = run(frame_with_both(3), settings(true), tables);
    CHECK(listed_in(third, {a, a_last}));
    CHECK(third.result.marker.list_half);

    // a list word between the commit and the swap clears pending
    commit(tables);
    load_list(tables, 0, {b});
    CHECK(!tables.pending);
    Outcome fourth = run(frame_with_both(4), settings(true), tables);
    CHECK(listed_in(fourth, {a, a_last}));
    CHECK(fourth.result.marker.list_half);

    commit(tables);
    Outcome fifth = run(frame_with_both(5), settings(true), tables);
    CHECK(listed_in(fifth, {b}));
    CHECK(!fifth.result.marker.list_half);

    // a commit with no word written makes the previous lists active again
    commit(tables);
    Outcome sixth = run(frame_with_both(6), settings(true), tables);
    CHECK(listed_in(sixth, {a, a_last}));
    CHECK(sixth.result.marker.list_half);

    // a dropped frame has a frame_start, so it swaps and names the new half
    commit(tables);
    SensorFrame dropped = frame_with_both(7);
    dropped.status.dropped = true;
    Outcome seventh = run(dropped, settings(true), tables);
    CHECK(!seventh.result.marker.list_half);
    CHECK(seventh.result.blobs.empty());
    Outcome eighth = run(frame_with_both(8), settings(true), tables);
    CHECK(listed_in(eighth, {b}));
    CHECK(!eighth.result.marker.list_half);
}

TEST(hot_pixel_commit_active_half) {
    HotPixelTables tables;
    const Pixel a = {140, 30};
    SensorFrame frame = dark_frame(1, 0, 64);
    set_pixel(frame, a.first, a.second, HOT);

    end_all(tables);
    load_list(tables, 1, {a});

    // names half 0, which is active
    tables.write(hot_pixel_address(3, 9), hot_pixel_commit(0));
    CHECK(!tables.pending);
    Outcome first = run(frame, settings(true), tables);
    CHECK_EQ(blob_pixels_in(first.result, {a}), 1);
    CHECK(!first.result.marker.list_half);

    tables.write(0, hot_pixel_commit(1));
    tables.write(0, hot_pixel_commit(1));
    Outcome second = run(frame, settings(true), tables);
    CHECK_EQ(blob_pixels_in(second.result, {a}), 0);
    CHECK(second.result.marker.list_half);

    // delayed copies of a list word and the commit after the swap
    tables.write(hot_pixel_address(1, 0), hot_pixel_entry(30, 12));
    tables.write(0, hot_pixel_commit(1));
    CHECK(!tables.pending);
    Outcome third = run(frame, settings(true), tables);
    CHECK_EQ(blob_pixels_in(third.result, {a}), 0);
    CHECK(third.result.marker.list_half);
    CHECK_EQ(tables.words[1][1][0], hot_pixel_entry(30, 12));
    CHECK_EQ(tables.words[0][1][0], hot_pixel_entry(30, 12));
}
