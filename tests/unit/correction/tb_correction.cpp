// =============================================================================
// tb_correction.cpp : correction unit and hot-pixel walk against the model
// =============================================================================

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vstripe_correction.h"
#include "verilated.h"

#include "pipeline.hpp"

namespace {

constexpr int COLUMNS         = readout::STRIPE_COLUMNS;
constexpr int ROW_SPACING     = 175;
constexpr int STREAM_LATENCY  = 5;
constexpr int LIST_BASE       = 512;
constexpr int LIST_WORDS      = readout::HOT_PIXEL_WORDS;
constexpr int MODEL_STRIPE    = 0;
constexpr int REPORT_LIMIT    = 8;

// =============================================================================
// Expected rows
// =============================================================================

struct ExpectedRow {
    int                           frame = 0;
    int                           number = 0;
    std::array<int, COLUMNS>      d{};
    std::array<bool, COLUMNS>     listed{};
    std::array<bool, COLUMNS>     foreground{};
    std::array<uint16_t, COLUMNS> intensity{};
    int                           common_mode = 0;
};

struct Stream {
    ExpectedRow row;
    uint64_t    first = 0;  // cycle of column 0
};

struct Queued {
    ExpectedRow row;
    bool        bank = false;
    uint64_t    ready = 0;
};

// bus state of one cycle
struct Bus {
    bool     frame_start = false;
    bool     row_start   = false;
    bool     pixel_valid = false;
    int      column      = 0;
    int      value       = 0;
    bool     frame_end   = false;
};

// =============================================================================
// Scene
// =============================================================================

// How a listed pixel reads, chosen per pixel and frame so each one tests a
// different part of the rule.
enum class HotMode { High, BelowHit, Dead, Normal };

struct Blob {
    int first_row, rows, column, width, amplitude;
};

struct Scene {
    std::mt19937*       random = nullptr;
    std::vector<Blob>   blobs;
    std::set<uint32_t>  hot_keys;             // 128 row + column
    bool                hot_always_high = false;
    int                 pedestal_low  = -30;  // row common mode in d
    int                 pedestal_high = 12;
    double              noise         = 3.0;

    int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(*random); }

    // raw values of one row around the given offsets
    std::array<int, COLUMNS> row(int number, const std::array<int, COLUMNS>& offsets, int hit_level) {
        std::normal_distribution<double> gauss(0.0, noise);
        std::array<int, COLUMNS> raw{};
        int pedestal = uniform(pedestal_low, pedestal_high);

        if (uniform(0, 99) < 30) blobs.push_back({number, uniform(1, 4), uniform(-2, COLUMNS + 1), uniform(1, 5),
                                                  uniform(15, 900)});
        for (int c = 0; c < COLUMNS; ++c) {
            int signal = 0;
            for (const auto& blob : blobs)
                if (number >= blob.first_row && number < blob.first_row + blob.rows && c >= blob.column &&
                    c < blob.column + blob.width)
                    signal += blob.amplitude;
            int d = pedestal + int(std::lround(gauss(*random))) + signal;

            uint32_t key = uint32_t(number) * COLUMNS + uint32_t(c);
            if (hot_keys.count(key)) {
                HotMode mode = hot_always_high ? HotMode::High : HotMode(uniform(0, 3));
                if (mode == HotMode::High)     d = 1023 - offsets[c];
                if (mode == HotMode::BelowHit) d = std::min(hit_level - 1, 900);
                if (mode == HotMode::Dead)     d = -offsets[c];
            }
            raw[c] = std::clamp(offsets[c] + d, 0, 1023);
        }
        blobs.erase(std::remove_if(blobs.begin(), blobs.end(),
                                   [&](const Blob& b) { return b.first_row + b.rows <= number; }),
                    blobs.end());
        return raw;
    }
};

// =============================================================================
// Bench
// =============================================================================

struct FramePlan {
    std::vector<int> rows;
    int              frame_end_delay = 4;  // cycles from the last pixel
    int              next_gap        = 1;  // cycles from frame_end to the next frame_start
    bool             commit          = false;  // pending before this frame's frame_start
    // called in every idle cycle of the frame with the index of the row last
    // sent (-1 before the first) and the cycles since its last pixel
    std::function<void(int, int)> idle;
    // reset asserted at this row index and column, for reset_cycles
    int reset_row = -1, reset_column = 0, reset_cycles = 0;
    // list_open the case is written for, checked against the model first
    int expect_open = -1;
};

struct Bench {
    std::string                         name;
    std::unique_ptr<VerilatedContext>   context;
    std::unique_ptr<Vstripe_correction> dut;
    std::mt19937                        random;
    uint64_t                            cycle = 0;

    // settings and tables as the model sees them
    readout::CorrectionSettings settings;
    readout::HotPixelTables     tables;
    readout::HotPixelWalk       walk;
    std::array<int, COLUMNS>    offsets{};
    int                         list_half = 0;
    bool                        pending   = false;
    std::deque<std::pair<int, uint32_t>> writes;  // tables word, data
    Scene                       scene;

    // frame state
    int      frame_number = 0;
    int      bus_frame = 0;  // frame_number on the bus, changed at frame_start
    bool     taking = false;  // rows are expected from the unit
    bool     reset_now = false;
    uint64_t quiet_until = 0;  // outputs ignored after a reset up to here
    bool     after_reset = false;  // from a reset to the next frame_start
    int      expect_open = -1;

    // labeler side
    std::deque<ExpectedRow> arrived;
    std::deque<Queued>      queued;
    std::deque<Stream>      streams;
    uint64_t                next_stream = 0;
    std::deque<std::pair<int, uint64_t>> frame_ends;  // frame and cycle of each frame_end not yet requested
    std::vector<std::string> shared_requests;

    // results
    long checks = 0;
    long failures = 0;
    long rows_checked = 0;
    long listed_seen = 0;
    long list_open_checks = 0;

    Bench(const std::string& test, uint32_t seed) : name(test), random(seed) {
        context = std::make_unique<VerilatedContext>();
        context->randReset(2);
        context->randSeed(int(seed));
        dut = std::make_unique<Vstripe_correction>(context.get());
        scene.random = &random;
        settings.threshold = readout::DEFAULT_THRESHOLD;
        settings.hit_level = readout::DEFAULT_HIT_LEVEL;
        settings.round_down_common_mode = true;
        settings.hot_pixel_list = true;
        tables.list_half = 0;
        walk.tables = &tables;

        dut->clk = 0;
        dut->threshold = settings.threshold;
        dut->hit_level = settings.hit_level;
        dut->list_half = 0;
        reset_now = true;
        for (int i = 0; i < 4; ++i) tick(Bus{});
        reset_now = false;
        for (int i = 0; i < 4; ++i) tick(Bus{});

        // tables as after configuration, written since the EBR contents of a
        // simulation start random
        for (int c = 0; c < COLUMNS; ++c) offset(c, 0);
        for (int h = 0; h < 2; ++h)
            for (int w = 0; w < LIST_WORDS; ++w) list_word(h, w, 0);
        idle(8);
    }

    int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); }

    void fail(const char* what, const std::string& detail) {
        ++failures;
        if (failures <= REPORT_LIMIT)
            std::printf("FAIL %s: cycle %llu: %s: %s\n", name.c_str(), (unsigned long long)cycle, what,
                        detail.c_str());
    }

    // -- tables
    void offset(int column, int value) { writes.push_back({column, uint32_t(value & 0x3FF)}); }
    void list_word(int half, int word, uint32_t data) {
        writes.push_back({LIST_BASE + LIST_WORDS * half + word, data & 0x3FFFF});
    }

    // entries at a(n), an end word after them when fewer than 256
    void list(int half, const std::vector<uint32_t>& entries, uint32_t end_word = readout::HOT_PIXEL_END) {
        for (size_t n = 0; n < entries.size(); ++n) list_word(half, readout::hot_pixel_word(int(n)), entries[n]);
        if (entries.size() < size_t(LIST_WORDS))
            list_word(half, readout::hot_pixel_word(int(entries.size())), end_word & 0xFFFF);
    }

    void apply_write(int word, uint32_t data) {
        if (word < COLUMNS) {
            offsets[word] = int(data & 0x3FF);
            settings.offsets[MODEL_STRIPE * COLUMNS + word] = uint16_t(data & 0x3FF);
        } else if (word >= LIST_BASE) {
            int half = (word - LIST_BASE) / LIST_WORDS;
            if (taking && half == list_half) fail("bench", "write into the active half during a frame");
            tables.words[half][MODEL_STRIPE][(word - LIST_BASE) % LIST_WORDS] = data;
        }
    }

    // static settings, changed only once every row has been streamed
    void set_levels(int threshold, int hit_level) {
        for (int i = 0; i < 2000 && (!arrived.empty() || !queued.empty() || !streams.empty()); ++i) tick(Bus{});
        idle(4);
        settings.threshold = uint16_t(threshold & 0xFFF);
        settings.hit_level = uint16_t(hit_level & 0xFFF);
        dut->threshold = settings.threshold;
        dut->hit_level = settings.hit_level;
    }

    // -- one clock cycle: drive, sample, edge
    void tick(const Bus& bus) {
        dut->frame_start  = bus.frame_start;
        dut->frame_number = uint16_t(bus_frame & 0xFFF);
        dut->row_start    = bus.row_start;
        dut->pixel_valid  = bus.pixel_valid;
        dut->pixel_value  = uint16_t(bus.pixel_valid ? bus.value : uniform(0, 1023));
        dut->frame_end    = bus.frame_end;
        dut->reset        = reset_now;

        // table write only where the bus is free, as the table hold issues it
        bool write = !bus.pixel_valid && !bus.frame_start && !writes.empty();
        dut->table_write = write;
        if (write) {
            dut->column_address = uint16_t(writes.front().first);
            dut->table_data     = writes.front().second;
        } else {
            dut->column_address = uint16_t(bus.pixel_valid ? bus.column : uniform(0, 1023));
            dut->table_data     = uint32_t(uniform(0, 0x3FFFF));
        }

        // labeler: stream_start for the next queued request
        bool start = false;
        if (!reset_now && !queued.empty() && queued.front().ready <= cycle && next_stream <= cycle) {
            start = true;
            dut->stream_bank = queued.front().bank;
            // column 0 is registered STREAM_LATENCY edges after the edge that takes stream_start
            streams.push_back({queued.front().row, cycle + 1 + STREAM_LATENCY});
            queued.pop_front();
            next_stream = cycle + 134 + uint64_t(uniform(0, 12));
        }
        dut->stream_start = start;

        dut->clk = 0;
        dut->eval();
        sample(bus);

        if (write) {
            apply_write(writes.front().first, writes.front().second);
            writes.pop_front();
        }
        dut->clk = 1;
        dut->eval();
        context->timeInc(1);
        ++cycle;
    }

    // outputs of the cycle, before its closing edge
    void sample(const Bus& bus) {
        bool quiet = reset_now || cycle < quiet_until;

        // requests
        if (dut->request_valid && !quiet) {
            if (dut->request_frame_end) {
                ++checks;
                if (!arrived.empty())
                    fail("request", "frame end requested before row " + std::to_string(arrived.front().number));
                if (frame_ends.size() > 1)
                    shared_requests.push_back("request in cycle " + std::to_string(cycle) + " with the frame ends of frames " +
                                              std::to_string(frame_ends[0].first) + " (cycle " +
                                              std::to_string(frame_ends[0].second) + ") and " +
                                              std::to_string(frame_ends[1].first) + " (cycle " +
                                              std::to_string(frame_ends[1].second) + ") pending");
                if (!frame_ends.empty()) frame_ends.pop_front();
                else if (!after_reset) fail("request", "frame end without a frame");
            } else if (arrived.empty()) {
                fail("request", "row " + std::to_string(dut->request_row) + " requested, none expected");
            } else {
                ExpectedRow row = arrived.front();
                arrived.pop_front();
                ++checks;
                // The frame number of a row is not specified once the next frame
                // has started, so it is checked only before that.
                bool frame_known = row.frame == bus_frame;
                if (dut->request_row != row.number || (frame_known && dut->request_frame != (row.frame & 0xFFF)))
                    fail("request", "row " + std::to_string(dut->request_row) + " frame " +
                                        std::to_string(dut->request_frame) + ", expected row " +
                                        std::to_string(row.number) + " frame " + std::to_string(row.frame & 0xFFF));
                queued.push_back({row, bool(dut->request_bank), cycle + 2 + uint64_t(uniform(0, 6))});
            }
        }

        // corrected stream
        bool expect_valid = false;
        if (!streams.empty() && cycle >= streams.front().first) {
            Stream& stream = streams.front();
            int column = int(cycle - stream.first);
            expect_valid = true;
            if (!quiet) compare(stream.row, column);
            if (column == COLUMNS - 1) {
                if (!quiet) check_common_mode(stream.row);
                streams.pop_front();
            }
        }
        if (!quiet && !expect_valid && dut->stream_valid) fail("stream", "stream_valid outside a row");

        // list flag as the event sort takes it with frame_end
        if (bus.frame_end && !quiet && taking) {
            ++checks;
            ++list_open_checks;
            bool expected = walk.open();
            if (expect_open >= 0 && expected != bool(expect_open))
                fail("bench", std::string("the model's list_open is ") + (expected ? "1" : "0") +
                                  ", the case is written for " + std::to_string(expect_open));
            if (bool(dut->list_open) != expected)
                fail("list_open", std::string("at frame_end expected ") + (expected ? "1" : "0") + ", got " +
                                      (dut->list_open ? "1" : "0") + " (frame " + std::to_string(frame_number) + ")");
        }
    }

    std::array<int, COLUMNS> seen_intensity{};
    std::array<bool, COLUMNS> seen_foreground{};

    void compare(const ExpectedRow& row, int column) {
        ++checks;
        seen_foreground[column] = false;
        if (!dut->stream_valid) {
            fail("stream", "row " + std::to_string(row.number) + " column " + std::to_string(column) +
                               ": stream_valid 0");
            return;
        }
        bool foreground = dut->stream_foreground;
        int intensity = dut->stream_intensity;
        seen_foreground[column] = foreground;
        seen_intensity[column] = intensity;
        if (row.listed[column]) ++listed_seen;
        if (foreground != row.foreground[column] || (foreground && intensity != row.intensity[column])) {
            char text[200];
            std::snprintf(text, sizeof text,
                          "frame %d row %d column %d%s: d %d cm %d, expected foreground %d intensity %d, got %d %d",
                          row.frame, row.number, column, row.listed[column] ? " (listed)" : "", row.d[column],
                          row.common_mode, int(row.foreground[column]), row.intensity[column], int(foreground),
                          intensity);
            fail("stream", text);
        }
    }

    // Every unsaturated foreground pixel gives the unit's common mode as d - c.
    void check_common_mode(const ExpectedRow& row) {
        for (int c = 0; c < COLUMNS; ++c) {
            if (!seen_foreground[c] || seen_intensity[c] >= 1023) continue;
            ++checks;
            int unit_mode = row.d[c] - seen_intensity[c];
            if (unit_mode != row.common_mode) {
                char text[160];
                std::snprintf(text, sizeof text, "frame %d row %d: expected %d, got %d (from column %d)", row.frame,
                              row.number, row.common_mode, unit_mode, c);
                fail("common mode", text);
            }
            break;
        }
        ++rows_checked;
    }

    void idle(int cycles) {
        for (int i = 0; i < cycles; ++i) tick(Bus{});
    }

    // idle until every queued write is issued and every row streamed
    void drain() {
        idle(2);
        for (int i = 0; i < 2000 && (!writes.empty() || !arrived.empty() || !queued.empty() || !streams.empty()); ++i)
            tick(Bus{});
        if (!arrived.empty()) fail("request", "row " + std::to_string(arrived.front().number) + " never requested");
        arrived.clear();
        queued.clear();
        streams.clear();
        idle(40);
        if (!frame_ends.empty()) {
            std::string detail = std::to_string(frame_ends.size()) + " frame end(s) never requested";
            if (!shared_requests.empty()) detail += ", the first " + shared_requests.front();
            fail("request", detail);
        }
        frame_ends.clear();
        shared_requests.clear();
    }

    // -- one frame as the stripe sequencer sends it
    void frame(const FramePlan& plan) {
        while (!writes.empty()) tick(Bus{});
        if (plan.commit) pending = true;
        after_reset = false;
        expect_open = plan.expect_open;

        // frame_start, list_half toggling at its edge as the pipeline holds it
        bus_frame = frame_number;
        tick(Bus{true});
        if (pending) {
            list_half ^= 1;
            pending = false;
        }
        dut->list_half = list_half;
        tables.list_half = list_half;
        walk = readout::HotPixelWalk{};
        walk.tables = &tables;
        taking = true;

        // a frame without rows counts frame_end_delay from frame_start
        int before = plan.rows.empty() ? 1 : 3 + uniform(0, 4);
        for (int i = 1; i < before; ++i) {
            if (plan.idle) plan.idle(-1, i);
            tick(Bus{});
        }

        for (size_t index = 0; index < plan.rows.size(); ++index) {
            int number = plan.rows[index];
            dut->row_number = uint16_t(number);

            // row_start, two idle cycles, the burst, the rest of the row time
            Bus start;
            start.row_start = true;
            if (plan.idle && index > 0) plan.idle(int(index) - 1, 1000);
            tick(start);
            for (int i = 0; i < 2; ++i) {
                if (plan.idle) plan.idle(int(index) - 1, 1000 + i + 1);
                tick(Bus{});
            }

            std::array<int, COLUMNS> raw = scene.row(number, offsets, readout::hit_level_value(settings.hit_level));
            readout::SensorRow sensor;
            sensor.number = uint16_t(number);
            sensor.pixels.assign(readout::SENSOR_COLUMNS, 0);
            for (int c = 0; c < COLUMNS; ++c) sensor.pixels[MODEL_STRIPE * COLUMNS + c] = uint16_t(raw[c]);
            readout::CorrectionSettings now = settings;
            std::array<int, readout::STRIPES> position = walk.position;
            readout::CorrectedRow corrected = readout::correct_row(sensor, now, taking ? &walk : nullptr);

            ExpectedRow expected;
            expected.frame = frame_number;
            expected.number = number;
            expected.common_mode = corrected.common_mode[MODEL_STRIPE].value;
            for (int c = 0; c < COLUMNS; ++c) {
                int column = MODEL_STRIPE * COLUMNS + c;
                expected.d[c] = raw[c] - offsets[c];
                expected.intensity[c] = corrected.intensity[column];
                expected.foreground[c] = corrected.intensity[column] != 0;
            }
            // listed flags from the walk's steps over this row
            {
                readout::HotPixelWalk replay;
                replay.tables = &tables;
                replay.position = position;
                for (int c = 0; c < COLUMNS; ++c) expected.listed[c] = replay.take(MODEL_STRIPE, number, c);
            }

            bool reset_row = int(index) == plan.reset_row;
            for (int c = 0; c < COLUMNS; ++c) {
                if (reset_row && c == plan.reset_column) reset(plan.reset_cycles);
                Bus pixel;
                pixel.pixel_valid = true;
                pixel.column = c;
                pixel.value = raw[c];
                tick(pixel);
                if (reset_now && --reset_left == 0) release();
            }
            if (taking) arrived.push_back(expected);

            if (index + 1 < plan.rows.size()) {
                int spacing = ROW_SPACING + uniform(0, 2) + (uniform(0, 9) == 0 ? uniform(0, 60) : 0);
                for (int i = 0; i < spacing - COLUMNS - 3; ++i) {
                    if (plan.idle) plan.idle(int(index), i);
                    tick(Bus{});
                    if (reset_now && --reset_left == 0) release();
                }
            }
        }

        for (int i = 0; i < plan.frame_end_delay - 1; ++i) {
            if (plan.idle) plan.idle(int(plan.rows.size()) - 1, i);
            tick(Bus{});
        }
        if (taking) frame_ends.push_back({frame_number, cycle});
        Bus end;
        end.frame_end = true;
        tick(end);
        taking = false;
        for (int i = 0; i < plan.next_gap - 1; ++i) tick(Bus{});
        ++frame_number;
    }

    // channel reset, the labeler with it
    int reset_left = 0;
    void reset(int cycles) {
        reset_now = true;
        after_reset = true;
        reset_left = cycles;
        taking = false;
        arrived.clear();
        queued.clear();
        streams.clear();
        frame_ends.clear();
    }
    void release() {
        reset_now = false;
        quiet_until = cycle + 140;
    }

    bool finish() {
        drain();
        std::printf("%s %s: %ld checks, %ld rows, %ld listed pixels streamed, %ld list_open, %ld failed\n",
                    failures ? "FAIL" : "PASS", name.c_str(), checks, rows_checked, listed_seen, list_open_checks,
                    failures);
        return failures == 0;
    }
};

// =============================================================================
// Lists
// =============================================================================

uint32_t key_of(int row, int column) { return uint32_t(row) * COLUMNS + uint32_t(column); }
uint32_t entry_of(uint32_t key) { return readout::hot_pixel_entry(int(key >> 7), int(key & 0x7F)); }

std::vector<int> row_range(int first, int count) {
    std::vector<int> rows(static_cast<size_t>(count));
    for (int i = 0; i < count; ++i) rows[size_t(i)] = first + i;
    return rows;
}

// distinct keys of the given rows, sorted
std::vector<uint32_t> random_keys(std::mt19937& random, const std::vector<int>& rows, int count) {
    std::set<uint32_t> keys;
    while (int(keys.size()) < count) {
        int row = rows[std::uniform_int_distribution<size_t>(0, rows.size() - 1)(random)];
        keys.insert(key_of(row, std::uniform_int_distribution<int>(0, COLUMNS - 1)(random)));
    }
    return {keys.begin(), keys.end()};
}

std::vector<uint32_t> entries(const std::vector<uint32_t>& keys) {
    std::vector<uint32_t> words;
    for (uint32_t key : keys) words.push_back(entry_of(key));
    return words;
}

void random_offsets(Bench& b, int low = 40, int high = 400) {
    for (int c = 0; c < COLUMNS; ++c) b.offset(c, b.uniform(low, high));
}

FramePlan plan_of(const std::vector<int>& rows, Bench& b, int expect_open) {
    FramePlan plan;
    plan.rows = rows;
    plan.expect_open = expect_open;
    plan.frame_end_delay = 4 + (b.uniform(0, 2) == 0 ? b.uniform(0, 6) : 0);
    plan.next_gap = 1 + (b.uniform(0, 1) ? b.uniform(0, 30) : 0);
    return plan;
}

// =============================================================================
// Tests
// =============================================================================

// Both halves as after configuration, then an end word whose ignored bits hold
// the key of a pixel the frame brings.
bool test_empty_list(uint32_t seed) {
    Bench b("empty_list", seed);
    random_offsets(b);
    std::vector<int> rows = row_range(0, 24);
    b.scene.hot_keys = {key_of(0, 0), key_of(3, 17), key_of(5, 3)};
    b.scene.hot_always_high = true;
    for (int f = 0; f < 2; ++f) b.frame(plan_of(rows, b, 0));
    b.list_word(1, 0, key_of(3, 17));
    FramePlan plan = plan_of(rows, b, 0);
    plan.commit = true;
    b.frame(plan);
    b.list_word(0, 0, key_of(5, 3));
    plan = plan_of(rows, b, 0);
    plan.commit = true;
    b.set_levels(20, 2047);
    b.frame(plan);
    return b.finish();
}

bool test_random_256(uint32_t seed) {
    Bench b("random_256", seed);
    random_offsets(b);
    std::vector<int> rows = row_range(b.uniform(0, 944), 80);
    std::vector<uint32_t> keys = random_keys(b.random, rows, 256);
    b.list(0, entries(keys));
    b.scene.hot_keys.insert(keys.begin(), keys.end());
    b.frame(plan_of(rows, b, 0));
    b.set_levels(25, 2047);
    b.frame(plan_of(rows, b, 0));
    b.set_levels(0, 300);
    b.frame(plan_of(rows, b, 0));
    return b.finish();
}

bool test_row_of_128(uint32_t seed) {
    Bench b("row_of_128", seed);
    random_offsets(b);
    std::vector<int> rows = row_range(b.uniform(0, 964), 60);
    int full = rows[size_t(b.uniform(5, 50))];
    std::set<uint32_t> keys;
    for (int c = 0; c < COLUMNS; ++c) keys.insert(key_of(full, c));
    while (keys.size() < 256) {
        int row = rows[size_t(b.uniform(0, int(rows.size()) - 1))];
        if (row != full) keys.insert(key_of(row, b.uniform(0, COLUMNS - 1)));
    }
    std::vector<uint32_t> sorted(keys.begin(), keys.end());
    b.list(0, entries(sorted));
    b.scene.hot_keys = keys;
    b.frame(plan_of(rows, b, 0));
    b.set_levels(20, 2047);
    b.frame(plan_of(rows, b, 0));
    return b.finish();
}

bool test_column_of_256(uint32_t seed) {
    Bench b("column_of_256", seed);
    random_offsets(b);
    std::vector<int> rows = row_range(b.uniform(0, 754), 270);
    int column = b.uniform(0, COLUMNS - 1);
    std::vector<uint32_t> keys;
    for (int i = 5; i < 5 + 256; ++i) keys.push_back(key_of(rows[size_t(i)], column));
    b.list(0, entries(keys));
    b.scene.hot_keys.insert(keys.begin(), keys.end());
    b.set_levels(20, 2047);
    b.frame(plan_of(rows, b, 0));
    return b.finish();
}

bool test_edge_columns(uint32_t seed) {
    Bench b("edge_columns", seed);
    random_offsets(b);
    std::vector<int> rows = row_range(b.uniform(0, 974), 50);
    std::vector<uint32_t> keys;
    for (size_t i = 0; i < rows.size(); i += 2) {
        keys.push_back(key_of(rows[i], 0));
        if (i % 4 == 0) keys.push_back(key_of(rows[i], 1));
        keys.push_back(key_of(rows[i], COLUMNS - 1));
        if (i % 4 == 2) keys.push_back(key_of(rows[i + 1], COLUMNS - 2));
    }
    std::sort(keys.begin(), keys.end());
    b.list(0, entries(keys));
    b.scene.hot_keys.insert(keys.begin(), keys.end());
    b.frame(plan_of(rows, b, 0));
    b.set_levels(20, 2047);
    b.frame(plan_of(rows, b, 0));
    return b.finish();
}

// Full frames of rows 0 to 1023, the list's first entry at key 0 and its last
// on the frame's last pixel, so list_open settles in the minimum four cycles.
bool test_first_last_rows(uint32_t seed) {
    Bench b("first_last_rows", seed);
    random_offsets(b);
    std::vector<int> rows = row_range(0, 1024);
    std::vector<uint32_t> keys = {key_of(0, 0), key_of(0, 5), key_of(0, 127), key_of(1, 0), key_of(512, 64),
                                  key_of(1022, 127), key_of(1023, 0), key_of(1023, 77), key_of(1023, 127)};
    b.list(0, entries(keys));
    b.scene.hot_keys.insert(keys.begin(), keys.end());
    FramePlan plan = plan_of(rows, b, 0);
    plan.frame_end_delay = 4;
    b.frame(plan);

    // row 1023 not brought: list_open set
    b.list(1, entries(keys));
    plan = plan_of(rows, b, 1);
    plan.frame_end_delay = 4;
    plan.commit = true;
    plan.rows.pop_back();
    b.set_levels(20, 2047);
    b.frame(plan);
    return b.finish();
}

// A pixel that reads 1023 in every frame, with a hit level that would put it
// in the common mode.
bool test_hot_every_frame(uint32_t seed) {
    Bench b("hot_every_frame", seed);
    random_offsets(b);
    std::vector<int> rows = row_range(b.uniform(0, 994), 30);
    std::vector<uint32_t> keys = {key_of(rows[4], 33), key_of(rows[4], 34), key_of(rows[17], 90)};
    b.list(0, entries(keys));
    b.scene.hot_keys.insert(keys.begin(), keys.end());
    b.scene.hot_always_high = true;
    for (int f = 0; f < 6; ++f) {
        b.set_levels(b.uniform(0, 40), f % 2 ? 2047 : 20);
        b.frame(plan_of(rows, b, 0));
    }
    return b.finish();
}

// Entries 8 and 9 swapped in one list, entry 6 repeating entry 5 in another,
// each followed by entries that are then ignored.
bool test_unsorted_repeated(uint32_t seed) {
    Bench b("unsorted_repeated", seed);
    random_offsets(b);
    std::vector<int> rows = row_range(b.uniform(0, 984), 40);
    std::vector<uint32_t> keys = random_keys(b.random, rows, 30);
    std::vector<uint32_t> unsorted = keys;
    std::swap(unsorted[8], unsorted[9]);
    b.list(0, entries(unsorted), key_of(rows[1], 3));
    b.scene.hot_keys.insert(keys.begin(), keys.end());
    b.frame(plan_of(rows, b, 1));

    std::vector<uint32_t> repeated = keys;
    repeated[6] = repeated[5];
    b.list(1, entries(repeated));
    FramePlan plan = plan_of(rows, b, 1);
    plan.commit = true;
    b.set_levels(20, 2047);
    b.frame(plan);

    // the sorted list again, now finished
    b.list(0, entries(keys));
    plan = plan_of(rows, b, 0);
    plan.commit = true;
    b.frame(plan);
    return b.finish();
}

bool test_full_no_end(uint32_t seed) {
    Bench b("full_no_end", seed);
    random_offsets(b);
    std::vector<int> rows = row_range(b.uniform(0, 934), 90);
    std::vector<uint32_t> keys = random_keys(b.random, rows, 255);
    uint32_t last = key_of(rows.back(), COLUMNS - 1);
    if (keys.back() == last) keys.pop_back();
    keys.push_back(last);
    while (keys.size() < 256) {
        uint32_t key = key_of(rows[size_t(b.uniform(0, 80))], b.uniform(0, COLUMNS - 1));
        if (!std::binary_search(keys.begin(), keys.end(), key)) {
            keys.push_back(key);
            std::sort(keys.begin(), keys.end());
        }
    }
    if (readout::hot_pixel_word(255) != 0x80) b.fail("bench", "a(255) is not 0x80");
    b.list(0, entries(keys));
    b.scene.hot_keys.insert(keys.begin(), keys.end());
    FramePlan plan = plan_of(rows, b, 0);
    plan.frame_end_delay = 4;
    b.frame(plan);
    b.set_levels(20, 2047);
    b.frame(plan_of(rows, b, 0));
    return b.finish();
}

// List B written during frame 0 and committed, used from frame 1; list C
// written during frame 1 without a commit, so frame 2 keeps B; committed
// before frame 3.
bool test_list_swap(uint32_t seed) {
    Bench b("list_swap", seed);
    random_offsets(b);
    std::vector<int> rows = row_range(b.uniform(0, 984), 40);
    std::vector<uint32_t> list_a = random_keys(b.random, rows, 60);
    std::vector<uint32_t> list_b = random_keys(b.random, rows, 90);
    std::vector<uint32_t> list_c = random_keys(b.random, rows, 40);
    b.list(0, entries(list_a));
    for (auto* keys : {&list_a, &list_b, &list_c}) b.scene.hot_keys.insert(keys->begin(), keys->end());
    b.set_levels(20, 2047);

    FramePlan plan = plan_of(rows, b, 0);
    plan.next_gap = 1;
    bool written = false;
    plan.idle = [&](int row, int gap) {
        if (row == 10 && gap == 0 && !written) {
            b.list(1, entries(list_b));
            written = true;
        }
    };
    b.frame(plan);

    plan = plan_of(rows, b, 0);
    plan.commit = true;
    written = false;
    plan.idle = [&](int row, int gap) {
        if (row == 20 && gap == 3 && !written) {
            b.list(0, entries(list_c));
            written = true;
        }
    };
    b.frame(plan);
    b.frame(plan_of(rows, b, 0));
    plan = plan_of(rows, b, 0);
    plan.commit = true;
    b.frame(plan);
    return b.finish();
}

bool test_offsets(uint32_t seed) {
    Bench b("offsets", seed);
    for (int c = 0; c < COLUMNS; ++c) b.offset(c, c % 3 == 0 ? 1023 - c : (c % 3 == 1 ? c * 8 : b.uniform(0, 1023)));
    std::vector<int> rows = row_range(b.uniform(0, 994), 30);
    std::vector<uint32_t> keys = random_keys(b.random, rows, 20);
    b.list(0, entries(keys));
    b.scene.hot_keys.insert(keys.begin(), keys.end());
    b.scene.pedestal_low = -12;
    b.frame(plan_of(rows, b, 0));
    random_offsets(b, 0, 600);
    b.list(1, entries(random_keys(b.random, rows, 20)));
    b.frame(plan_of(rows, b, 0));
    for (int i = 0; i < 40; ++i) b.offset(b.uniform(0, COLUMNS - 1), b.uniform(0, 1023));
    b.set_levels(20, 2047);
    b.frame(plan_of(rows, b, 0));
    return b.finish();
}

// Offset and shadow-list writes in the gaps of a running frame, at row_start,
// just before a burst and just after one.
bool test_writes_in_frame(uint32_t seed) {
    Bench b("writes_in_frame", seed);
    random_offsets(b);
    std::vector<int> rows = row_range(b.uniform(0, 984), 40);
    std::vector<uint32_t> keys = random_keys(b.random, rows, 50);
    b.list(0, entries(keys));
    b.scene.hot_keys.insert(keys.begin(), keys.end());
    std::vector<uint32_t> shadow = random_keys(b.random, rows, 50);
    size_t shadow_next = 0;
    for (int f = 0; f < 3; ++f) {
        FramePlan plan = plan_of(rows, b, 0);
        plan.idle = [&](int row, int gap) {
            (void)row;
            bool edge = gap == 0 || gap == 1 || gap == 1000 || gap == 1002;
            // column 0 in the cycle before its pixel, column 127 in the cycle after
            int column = gap == 1002 ? 0 : gap == 0 ? COLUMNS - 1 : b.uniform(0, COLUMNS - 1);
            if (edge || b.uniform(0, 15) == 0) b.offset(column, b.uniform(40, 400));
            if ((edge || b.uniform(0, 20) == 0) && shadow_next < shadow.size()) {
                b.list_word(1 - b.list_half, readout::hot_pixel_word(int(shadow_next)), entry_of(shadow[shadow_next]));
                ++shadow_next;
            }
        };
        if (f == 2) b.set_levels(20, 2047);
        b.frame(plan);
        if (f == 0) {
            // commit the shadow written during frame 0, end word after it
            b.list_word(1, readout::hot_pixel_word(int(shadow_next)), 0);
            std::vector<uint32_t> used(shadow.begin(), shadow.begin() + long(shadow_next));
            b.scene.hot_keys.insert(used.begin(), used.end());
            b.pending = true;
            shadow = random_keys(b.random, rows, 50);
            shadow_next = 0;
        }
    }
    return b.finish();
}

// Reset for a few cycles inside a burst while the bus runs on, an offset
// written during the reset, then whole frames.
bool test_reset_in_frame(uint32_t seed) {
    Bench b("reset_in_frame", seed);
    random_offsets(b);
    std::vector<int> rows = row_range(b.uniform(0, 984), 40);
    std::vector<uint32_t> keys = random_keys(b.random, rows, 80);
    b.list(0, entries(keys));
    b.scene.hot_keys.insert(keys.begin(), keys.end());
    b.frame(plan_of(rows, b, 0));

    FramePlan plan = plan_of(rows, b, 0);
    plan.reset_row = 17;
    plan.reset_column = 125;
    plan.reset_cycles = 6;
    b.list(1, entries(random_keys(b.random, rows, 80)));
    plan.idle = [&](int row, int gap) {
        if (b.reset_now && row == 17 && gap < 3) b.offset(b.uniform(0, COLUMNS - 1), b.uniform(40, 400));
    };
    b.frame(plan);
    b.drain();

    plan = plan_of(rows, b, 0);
    plan.commit = true;
    b.frame(plan);
    b.set_levels(20, 2047);
    b.frame(plan_of(rows, b, 0));
    return b.finish();
}

// Rows 500 to 529 with a list for those rows, then with an entry in row 10
// ahead of them, which stops the walk at entry 0 in every frame.
bool test_short_frame(uint32_t seed) {
    Bench b("short_frame", seed);
    random_offsets(b);
    std::vector<int> rows = row_range(500, 30);
    std::vector<uint32_t> keys = random_keys(b.random, rows, 40);
    b.list(0, entries(keys));
    b.scene.hot_keys.insert(keys.begin(), keys.end());
    b.set_levels(20, 2047);
    b.frame(plan_of(rows, b, 0));

    std::vector<uint32_t> early = keys;
    early.insert(early.begin(), key_of(10, 44));
    b.list(1, entries(early));
    FramePlan plan = plan_of(rows, b, 1);
    plan.commit = true;
    b.frame(plan);
    b.set_levels(20, 20);
    b.frame(plan_of(rows, b, 1));
    return b.finish();
}

// Negative hit levels, down to one that leaves no pixel in the common mode,
// and thresholds of 0 and above every corrected value.
bool test_levels(uint32_t seed) {
    Bench b("levels", seed);
    random_offsets(b);
    std::vector<int> rows = row_range(b.uniform(0, 994), 30);
    std::vector<uint32_t> keys = random_keys(b.random, rows, 40);
    b.list(0, entries(keys));
    b.scene.hot_keys.insert(keys.begin(), keys.end());
    const int levels[][2] = {{10, -5}, {0, -20}, {5, -2048}, {2047, 20}, {4095, 2047}, {1, 0}};
    for (const auto& level : levels) {
        b.set_levels(level[0], level[1]);
        b.frame(plan_of(rows, b, 0));
    }
    return b.finish();
}

// A frame whose frame_end follows its frame_start by three cycles with no
// row, as the sequencer sends it when both sides bring the next frame sync at
// once, after a frame whose list was finished.
bool test_frame_without_rows(uint32_t seed) {
    Bench b("frame_without_rows", seed);
    random_offsets(b);
    std::vector<int> rows = row_range(b.uniform(0, 984), 40);
    std::vector<uint32_t> keys = random_keys(b.random, rows, 30);
    b.list(0, entries(keys));
    b.scene.hot_keys.insert(keys.begin(), keys.end());
    for (int delay : {3, 4, 6}) {
        b.frame(plan_of(rows, b, 0));
        FramePlan plan = plan_of({}, b, 1);
        plan.frame_end_delay = delay;
        b.frame(plan);
    }
    b.frame(plan_of(rows, b, 0));
    return b.finish();
}

struct Test {
    const char* name;
    bool (*run)(uint32_t);
};

const Test TESTS[] = {
    {"empty_list", test_empty_list},
    {"random_256", test_random_256},
    {"row_of_128", test_row_of_128},
    {"column_of_256", test_column_of_256},
    {"edge_columns", test_edge_columns},
    {"first_last_rows", test_first_last_rows},
    {"hot_every_frame", test_hot_every_frame},
    {"unsorted_repeated", test_unsorted_repeated},
    {"full_no_end", test_full_no_end},
    {"list_swap", test_list_swap},
    {"offsets", test_offsets},
    {"writes_in_frame", test_writes_in_frame},
    {"reset_in_frame", test_reset_in_frame},
    {"short_frame", test_short_frame},
    {"levels", test_levels},
    {"frame_without_rows", test_frame_without_rows},
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::set<std::string> only;
    uint32_t seed = 1;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg.rfind("+seed=", 0) == 0) seed = uint32_t(std::stoul(arg.substr(6)));
        else if (arg[0] != '+') only.insert(arg);
    }

    int passed = 0;
    int failed = 0;
    for (const Test& test : TESTS) {
        if (!only.empty() && !only.count(test.name)) continue;
        uint32_t hash = 2166136261u;
        for (const char* c = test.name; *c; ++c) hash = (hash ^ uint8_t(*c)) * 16777619u;
        if (test.run(seed * 7919u + hash)) ++passed;
        else ++failed;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
