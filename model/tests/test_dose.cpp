// =============================================================================
// test_dose.cpp : labeler work model
// =============================================================================
#include <array>

#include "dose.hpp"
#include "test.hpp"

using namespace readout;

namespace {

using Row = std::array<uint8_t, STRIPE_COLUMNS>;

Row columns(std::initializer_list<std::pair<int, int>> spans) {
    Row row{};
    for (auto [first, last] : spans)
        for (int c = first; c <= last; ++c) row[c] = 1;
    return row;
}

}  // namespace

TEST(dose_single_pixel) {
    StripeLabeler labeler;
    labeler.start_frame();
    Row empty{};
    labeler.row(9, empty.data());
    labeler.row(10, columns({{5, 5}}).data());
    labeler.row(11, empty.data());
    labeler.finish_frame();
    StripeFrameWork work = labeler.take_work();
    CHECK_EQ(work.completions, 1u);
    CHECK_EQ(work.closed, 1u);
    CHECK_EQ(work.merges, 0u);
    CHECK_EQ(work.work_cycles, 3u * 1 + 4 + 2 + 1);  // three EDGEs, completion, release, FRAME_END
    CHECK_EQ(work.ring_peak, 1);
    CHECK_EQ(work.queue_peak, 1);
}

TEST(dose_completion_tag_rule) {
    // labels A (10-11) and B (13-20), joined by a run in 11-13, continued at 19
    for (int window : {31, 6}) {
        LabelerCosts costs;
        costs.window = window;
        StripeLabeler labeler(costs);
        labeler.start_frame();
        labeler.row(99, columns({{10, 11}, {13, 20}}).data());
        labeler.row(100, columns({{11, 13}, {18, 20}}).data());
        labeler.row(101, columns({{19, 19}}).data());
        labeler.row(102, columns({{19, 20}}).data());
        Row empty{};
        for (int r = 103; r < 160; ++r) labeler.row(r, empty.data());
        labeler.finish_frame();
        StripeFrameWork work = labeler.take_work();
        CHECK_EQ(work.closed, 1u);
        CHECK_EQ(work.closed_pixels, 19u);
        CHECK_EQ(work.pixels, 19u);
        CHECK_EQ(work.merges, 1u);
        CHECK_EQ(work.completions, 2u);
        CHECK_EQ(labeler.queue_length(), 0);
        if (window == 6) CHECK(work.backlog_rows > 0);
    }
}

TEST(dose_merge_cost_counts_members) {
    // a comb of four teeth joined by a bar: three merges into the first tooth
    StripeLabeler labeler;
    labeler.start_frame();
    Row teeth = columns({{0, 0}, {4, 4}, {8, 8}, {12, 12}});
    labeler.row(0, teeth.data());
    labeler.row(1, teeth.data());
    labeler.row(2, columns({{0, 12}}).data());
    Row empty{};
    labeler.row(3, empty.data());
    labeler.finish_frame();
    StripeFrameWork work = labeler.take_work();
    CHECK_EQ(work.merges, 3u);
    CHECK_EQ(work.closed, 1u);
    // the three merged teeth are candidates too, discarded once merged
    CHECK_EQ(work.completions, 4u);
    // EDGE 4 + 4 + 4 + 1, merges 3 x 7, completions 4 x 4, release 2, FRAME_END 1
    CHECK_EQ(work.work_cycles, 13u + 21 + 16 + 2 + 1);
    CHECK_EQ(work.labels_peak, 4);
}

TEST(dose_queue_and_label_overflow) {
    Row comb{};
    for (int c = 0; c < STRIPE_COLUMNS; c += 2) comb[c] = 1;

    // no executor: labels are never freed, the ninth row finds none
    LabelerCosts costs;
    costs.window = 0;
    StripeLabeler stuck(costs, 100);
    stuck.start_frame();
    for (int r = 0; r < 18; r += 2) stuck.row(r, comb.data());
    StripeFrameWork work = stuck.take_work();
    CHECK_EQ(work.label_overflows, 64);
    CHECK_EQ(work.labels_peak, 512);
    // completions of 8 rows of 64 runs against a depth of 100
    CHECK_EQ(work.queue_peak, 100);
    CHECK_EQ(work.queue_overflows, 8 * 64 - 100);

    // a normal window closes 64 single pixels within 40 rows
    StripeLabeler labeler;
    labeler.start_frame();
    Row empty{};
    for (int r = 0; r < 400; ++r) labeler.row(r, r % 40 == 0 ? comb.data() : empty.data());
    labeler.finish_frame();
    work = labeler.take_work();
    CHECK_EQ(work.label_overflows, 0);
    CHECK_EQ(work.queue_overflows, 0);
    CHECK_EQ(work.closed, 10u * 64);
    CHECK_EQ(work.queue_peak, 64);
    CHECK_EQ(work.labels_peak, 64);
    CHECK_EQ(labeler.queue_length(), 0);

    // 400 rows, the 10 after a comb with 64 completions waiting
    const auto& histogram = labeler.backlog_histogram();
    uint64_t rows = 0;
    for (uint64_t count : histogram) rows += count;
    CHECK_EQ(rows, 400u);
    CHECK_EQ(histogram.size(), 65u);
    if (histogram.size() == 65) CHECK_EQ(histogram[64], 10u);
}

TEST(dose_frame_end_sweep) {
    // with no room in the queue the completion is lost, and FRAME_END sweeps
    // 512 labels and one root in idle cycles, freeing the blob unmeasured
    StripeLabeler labeler(LabelerCosts{}, 0);
    Row empty{};
    labeler.start_frame();
    labeler.row(5, columns({{7, 8}}).data());
    labeler.row(6, empty.data());
    labeler.finish_frame();
    CHECK_EQ(labeler.labels_in_use(), 1);
    labeler.start_frame();
    for (int r = 0; r < 100; ++r) labeler.row(r, empty.data());
    StripeFrameWork work = labeler.take_work();
    CHECK_EQ(work.queue_overflows, 1);
    CHECK_EQ(work.closed, 0u);
    CHECK_EQ(labeler.labels_in_use(), 0);
    // EDGE 1 x 102, FRAME_END 1, sweep 4 x 512 + 2
    CHECK_EQ(work.work_cycles, 102u + 1 + 2050);
    CHECK(work.backlog_rows >= 66);
}

TEST(dose_window_overrun) {
    // 64 completions of 4 cycles: the last entry of a window runs past it and
    // the next window is that much shorter
    Row comb{};
    for (int c = 0; c < STRIPE_COLUMNS; c += 2) comb[c] = 1;
    LabelerCosts costs;
    costs.window = 30;
    costs.walk_queue = 64;
    StripeLabeler labeler(costs);
    labeler.start_frame();
    Row empty{};
    labeler.row(0, comb.data());
    for (int r = 1; r < 40; ++r) labeler.row(r, empty.data());
    labeler.finish_frame();
    StripeFrameWork work = labeler.take_work();
    CHECK_EQ(work.closed, 64u);
    CHECK(work.overrun_rows > 0);
    const auto& usage = labeler.usage_histogram();
    CHECK(usage.size() > 31u);
    CHECK(usage.size() <= 34u);

    // window of 3: the completion overruns by 2 and the release by 1, so rows
    // 2 and 3 use 2 cycles each
    costs = LabelerCosts{};
    costs.window = 3;
    StripeLabeler small(costs);
    small.start_frame();
    small.row(0, columns({{10, 10}}).data());
    for (int r = 1; r < 6; ++r) small.row(r, empty.data());
    small.finish_frame();
    const auto& cycles = small.usage_histogram();
    CHECK_EQ(cycles.size(), 6u);
    if (cycles.size() == 6) {
        CHECK_EQ(cycles[1], 4u);
        CHECK_EQ(cycles[2], 2u);
        CHECK_EQ(cycles[3], 0u);
        CHECK_EQ(cycles[5], 1u);
    }
}

TEST(dose_walk_holds_labels) {
    // the second blob keeps its label while the first one is walked
    LabelerCosts costs;
    costs.estimator_blob = 10000;
    StripeLabeler labeler(costs);
    Row empty{};
    labeler.start_frame();
    labeler.row(3, columns({{10, 10}, {50, 50}}).data());
    for (int r = 4; r < 10; ++r) labeler.row(r, empty.data());
    CHECK_EQ(labeler.labels_in_use(), 1);
    StripeFrameWork work = labeler.take_work();
    CHECK_EQ(work.closed, 2u);
    CHECK_EQ(work.walk_peak, 2);

    // with no walk queue both blobs are lost at 6 cycles and freed at once
    costs.walk_queue = 0;
    StripeLabeler lossy(costs);
    lossy.start_frame();
    lossy.row(3, columns({{10, 10}, {50, 50}}).data());
    for (int r = 4; r < 10; ++r) lossy.row(r, empty.data());
    CHECK_EQ(lossy.labels_in_use(), 0);
    work = lossy.take_work();
    CHECK_EQ(work.walk_losses, 2);
    // EDGE 1 x 7, completions 2 x 6, no release
    CHECK_EQ(work.work_cycles, 7u + 12);
}
