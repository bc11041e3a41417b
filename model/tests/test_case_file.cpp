// =============================================================================
// test_case_file.cpp : case file parsing and expected output
// =============================================================================
#include <cmath>
#include <cstdio>
#include <sstream>
#include <string>

#include "case_file.hpp"
#include "test.hpp"

using namespace readout;

namespace {

Case parse(const std::string& text) {
    std::istringstream input(text);
    return parse_case(input, "inline");
}

std::string error_of(const std::string& text) {
    try {
        parse(text);
    } catch (const CaseError& error) {
        return error.what();
    }
    return "";
}

int count_lines(const std::string& text, const std::string& prefix) {
    std::istringstream input(text);
    int count = 0;
    for (std::string line; std::getline(input, line);)
        if (line.compare(0, prefix.size(), prefix) == 0) ++count;
    return count;
}

}  // namespace

TEST(case_plain_frame) {
    Case test_case = parse(
        "# two frames\n"
        "dark 100\n"
        "calibrate\n"
        "threshold 25\n"
        "hit_level -3\n"
        "offset 1000 1023 7   # a range\n"
        "frame 12 rows 500 4 seed 3\n"
        "  blob 10 501 200 2 2\n"
        "  pixel 20 502 900\n"
        "  electron 30.5 503.5 100\n"
        "  electron 40.75 500.5 100\n"
        "  timestamp 0x123\n"
        "  scan 9\n"
        "end\n"
        "threshold 30\n"
        "frame 13 rows 0 2\n"
        "  status partial 1\n"
        "end\n");

    CHECK_EQ(test_case.frames.size(), 2u);
    const CaseFrame& first = test_case.frames[0];
    CHECK_EQ(first.frame.number, 12u);
    CHECK_EQ(first.frame.rows.size(), 4u);
    CHECK_EQ(first.frame.rows[0].number, 500);
    CHECK_EQ(first.frame.rows[1].pixels[10], 300);
    CHECK_EQ(first.frame.rows[2].pixels[11], 300);
    CHECK_EQ(first.frame.rows[2].pixels[12], 100);
    CHECK_EQ(first.frame.rows[2].pixels[20], 900);
    CHECK_EQ(first.frame.rows[3].pixels[30], 200);  // centred on pixel 30
    CHECK_EQ(first.frame.rows[0].pixels[40], 175);  // 3/4 of 100
    CHECK_EQ(first.frame.rows[0].pixels[41], 125);
    CHECK_EQ(first.timestamp, 0x123u);
    CHECK_EQ(first.scan, 9);
    CHECK_EQ(first.settings.correction.threshold, 25);
    CHECK_EQ(first.settings.correction.hit_level, 0xFFD);
    CHECK_EQ(first.settings.correction.offsets[0], 100);
    CHECK_EQ(first.settings.correction.offsets[1010], 7);

    const CaseFrame& second = test_case.frames[1];
    CHECK_EQ(second.settings.correction.threshold, 30);
    CHECK(second.frame.status.partial);
    CHECK_EQ(second.frame.status.first_lost_row, 1);
}

TEST(case_random_content_repeats) {
    const char* text =
        "dark 120\n"
        "column_spread 8 5\n"
        "row_spread 3\n"
        "noise 2\n"
        "calibrate\n"
        "frame 1 rows 0 16\n"
        "  dose 0.01\n"
        "end\n";
    Case a = parse(text), b = parse(text);
    CHECK(a.frames[0].frame.rows[7].pixels == b.frames[0].frame.rows[7].pixels);
    int above = 0;
    for (const auto& row : a.frames[0].frame.rows)
        for (int c = 0; c < SENSOR_COLUMNS; ++c)
            above += row.pixels[c] > a.frames[0].settings.correction.offsets[c] + 40 ? 1 : 0;
    CHECK(above > 100);
}

TEST(case_placed_electrons) {
    Case test_case = parse(
        "frame 4 rows 10 20\n"
        "  electron 30.5 15.5 100\n"
        "  electrons 50\n"
        "end\n");
    const CaseFrame& frame = test_case.frames[0];
    CHECK_EQ(frame.electrons.size(), 51u);
    CHECK_EQ(frame.electrons[0].deposits.size(), 4u);
    CHECK(frame.electrons[0].energy == 100.0);
    CHECK(!frame.electrons[0].track);

    // the deposits rebuild every raw pixel of a frame without noise
    std::vector<double> value(20 * SENSOR_COLUMNS, 100.0);
    for (const auto& electron : frame.electrons)
        for (const auto& deposit : electron.deposits)
            if (deposit.x >= 0 && deposit.x < SENSOR_COLUMNS && deposit.y >= 10 && deposit.y < 30)
                value[(deposit.y - 10) * SENSOR_COLUMNS + deposit.x] += deposit.signal;
    int differing = 0;
    for (int r = 0; r < 20; ++r)
        for (int c = 0; c < SENSOR_COLUMNS; ++c)
            differing += frame.frame.rows[r].pixels[c] != std::lround(value[r * SENSOR_COLUMNS + c]);
    CHECK_EQ(differing, 0);
}

#ifdef READOUT_WITH_TRACKS
TEST(case_placed_tracks) {
    Case test_case = parse(
        "sensor tracks\n"
        "frame 2 rows 0 64\n"
        "  track 100.25 20.5\n"
        "  tracks 5\n"
        "end\n");
    const CaseFrame& frame = test_case.frames[0];
    CHECK_EQ(frame.electrons.size(), 6u);
    CHECK(frame.electrons[0].track);
    CHECK(frame.electrons[0].x == 100.25);
    for (const auto& electron : frame.electrons) {
        double sum = 0;
        for (const auto& deposit : electron.deposits) sum += deposit.signal;
        CHECK(std::fabs(sum - electron.energy) < 1e-3 * electron.energy);
    }
}
#endif

TEST(case_errors_name_their_line) {
    CHECK(error_of("threshold 5000\n").find("inline:1:") == 0);
    CHECK(error_of("\n\nbogus 1\n").find("inline:3: unknown line bogus") == 0);
    CHECK(error_of("frame 1 rows 0 2\n").find("frame without end") != std::string::npos);
    CHECK(error_of("frame 1 rows 0 2\n pixel 0 0 1020\nend\n").find("inline:2:") == 0);
    CHECK(error_of("frame 1 rows 1000 30\nend\n").find("inline:1:") == 0);
    CHECK(error_of("counting lines\n").find("inline:1:") == 0);
    CHECK(error_of("threshold 2x\n").find("not an integer") != std::string::npos);
    CHECK(error_of("event\ncounting\n").find("inline:2: a case runs one variant") == 0);
}

TEST(case_expected_output) {
    Case test_case = parse(
        "dark 100\n"
        "calibrate\n"
        "counting frames_per_fraction 2 lines 1024 idle_frames 0\n"
        "frame 7 rows 100 8\n"
        "  blob 50 101 300 2 2\n"
        "  blob 600 104 250 3 1\n"
        "  scan 5\n"
        "end\n"
        "frame 8 rows 100 8\n"
        "  status dropped\n"
        "end\n"
        "frame 9 rows 100 8\n"
        "  blob 50 101 300 2 2\n"
        "  status partial 104\n"
        "  status not_held\n"
        "end\n");
    CHECK(test_case.frames[2].frame.status.not_held);
    std::ostringstream out;
#ifdef READOUT_WITH_ESTIMATOR
    write_expected(test_case, out);
    std::string text = out.str();
    CHECK_EQ(count_lines(text, "frame "), 3);
    CHECK_EQ(count_lines(text, "record 9 "), 0);
    CHECK(text.find("marker 9 0 0000000000090090") != std::string::npos);
    CHECK(text.find("marker 9 6 6000000000090004") != std::string::npos);
    CHECK_EQ(count_lines(text, "record 7 "), 2);
    CHECK_EQ(count_lines(text, "marker 7 "), 9);
    CHECK_EQ(count_lines(text, "sent_marker 8 "), 9);
    CHECK_EQ(count_lines(text, "fraction 7 bank 0 frames 2 words 524288"), 1);
    CHECK(count_lines(text, "fraction_word 7 ") >= 1);
    CHECK(text.find("marker 8 0 0000000000080081") != std::string::npos);
#else
    CHECK_THROWS(write_expected(test_case, out));
#endif

    test_case.counting = false;
    test_case.event = true;
    std::ostringstream events;
#ifdef READOUT_WITH_ESTIMATOR
    write_expected(test_case, events);
    CHECK(count_lines(events.str(), "event 7 ") >= 2);
    CHECK_EQ(count_lines(events.str(), "sent_marker 7 "), 9);
    CHECK_EQ(count_lines(events.str(), "fraction"), 0);
#endif

    std::ostringstream raw;
    write_raw(test_case, raw);
    CHECK_EQ(count_lines(raw.str(), "row "), 24);
    CHECK_EQ(count_lines(raw.str(), "raw_frame 8 rows 8"), 1);
}

TEST(case_released_early) {
    Case test_case = parse(
        "dark 100\n"
        "calibrate\n"
        "event\n"
        "frame 10 rows 100 8\n"
        "  status released_early\n"
        "end\n"
        "frame 11 rows 100 8\n"
        "end\n");
    CHECK(test_case.frames[0].frame.status.released_early);
    CHECK(!test_case.frames[1].frame.status.released_early);
    std::ostringstream out;
#ifdef READOUT_WITH_ESTIMATOR
    write_expected(test_case, out);
    CHECK(out.str().find("marker 10 6 60000000000A0008") != std::string::npos);
    CHECK(out.str().find("marker 11 6 60000000000B0000") != std::string::npos);
#else
    CHECK_THROWS(write_expected(test_case, out));
#endif
}

TEST(case_hot_pixel_lines) {
    Case test_case = parse(
        "hot_pixel 2 5 3 5 7\n"
        "hot_pixel_block 0 10 126 2 2\n"
        "hot_pixel_end 2 0\n"
        "hot_pixel_commit\n"
        "frame 0 rows 0 16\n"
        "  hot_pixel_at row 4\n"
        "  hot_pixel_word 1 0x8E 0x3FFFF\n"
        "  hot_pixel_commit 0\n"
        "end\n"
        "hot_pixel_at reset\n"
        "hot_pixel 3 1 1\n"
        "hot_pixel_at release 2\n"
        "hot_pixel_end 3\n"
        "frame 1 rows 0 16\n"
        "end\n");
    const auto& writes = test_case.hot_pixel_writes;
    CHECK_EQ(writes.size(), 13u);

    // entries at a(0), a(1), then the end word at a(2)
    CHECK_EQ(writes[0].address, 0x200u);
    CHECK_EQ(writes[0].data, (1u << 17) | 5u << 7 | 3u);
    CHECK_EQ(writes[1].address, 0x201u);
    CHECK_EQ(writes[5].address, 0x004u);
    CHECK_EQ(writes[5].data, (1u << 17) | 11u << 7 | 127u);
    CHECK_EQ(writes[6].address, 0x202u);
    CHECK_EQ(writes[6].data, 0u);
    CHECK_EQ(writes[7].address, 0x008u);
    CHECK_EQ(writes[8].data, 0x10001u);
    CHECK(writes[8].when == HotPixelWrite::When::before);
    CHECK_EQ(writes[8].frame, 0);

    // inside frame 0 after row 4, a raw word and a commit of the active half
    CHECK(writes[9].when == HotPixelWrite::When::row);
    CHECK_EQ(writes[9].frame, 0);
    CHECK_EQ(writes[9].row, 4);
    CHECK_EQ(writes[9].address, 0x18Eu);
    CHECK_EQ(writes[10].data, 0x10000u);

    // in reset and after the release, before frame 1
    CHECK(writes[11].when == HotPixelWrite::When::reset);
    CHECK_EQ(writes[11].frame, 1);
    CHECK(writes[12].when == HotPixelWrite::When::release);
    CHECK_EQ(writes[12].cycle, 2);
    CHECK_EQ(writes[12].address, 0x301u);  // after the refused entry 0

    // a list of 256 entries gets no end word
    Case full = parse(
        "hot_pixel_block 4 0 0 2 128\n"
        "hot_pixel_end\n"
        "frame 0 rows 0 2\n"
        "end\n");
    CHECK_EQ(full.hot_pixel_writes.size(), 256u + 7u);
    CHECK_EQ(full.hot_pixel_writes[255].address, 0x480u);

    Case drawn = parse("hot_pixel_random 5 256 0 16 9\nframe 0 rows 0 16\nend\n");
    CHECK_EQ(drawn.hot_pixel_writes.size(), 256u);
    bool rising = true;
    for (size_t n = 1; n < 256; ++n)
        rising &= (drawn.hot_pixel_writes[n].data & 0x1FFFF) > (drawn.hot_pixel_writes[n - 1].data & 0x1FFFF);
    CHECK(rising);
    CHECK(drawn.hot_pixel_writes[255].data >> 7 <= (1u << 10) + 15);

    CHECK(error_of("hot_pixel 1 5 3 5 3\n").find("inline:1: hot-pixel entries not in strictly") == 0);
    CHECK(error_of("frame 0 rows 0 2\n hot_pixel_commit\nend\n").find("inline:2:") == 0);
    CHECK(error_of("frame 0 rows 0 2\n hot_pixel_at reset\nend\n").find("inline:2:") == 0);
    CHECK(error_of("hot_pixel_at row 3\n").find("inline:1:") == 0);
    CHECK(error_of("hot_pixel_word 1 0 0x10001\n").find("inline:1:") == 0);
    CHECK(error_of("hot_pixel_block 0 0 0 3 128\n").find("more than 256") != std::string::npos);
}

TEST(case_hot_pixel_expected_output) {
    const char* lines =
        "dark 100\n"
        "calibrate\n"
        "%s"
        "hot_pixel 1 2 3\n"
        "hot_pixel_at before\n"
        "hot_pixel_end\n"
        "hot_pixel_commit\n"
        "frame 0 rows 0 8\n"
        "  pixel 131 2 900\n"
        "end\n";
    auto expected = [&](const char* timing) {
        char text[512];
        std::snprintf(text, sizeof text, lines, timing);
        std::ostringstream out;
        write_expected(parse(text), out);
        return out.str();
    };
#ifdef READOUT_WITH_ESTIMATOR
    // listed: no record, half 1 in marker word 6
    std::string listed = expected("");
    CHECK(listed.find("frame 0 rows 8 blobs 0 records 0") != std::string::npos);
    size_t word = listed.find("marker 0 6 ");
    CHECK(word != std::string::npos);
    CHECK_EQ(std::stoull(listed.substr(word + 11, 16), nullptr, 16) & 3, 1u);

    // refused in reset: only the end word is in the list, so the pixel counts
    std::string refused = expected("hot_pixel_at reset\n");
    CHECK(refused.find("frame 0 rows 8 blobs 1 records 1") != std::string::npos);
#endif
}
