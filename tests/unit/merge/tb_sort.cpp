// =============================================================================
// tb_sort.cpp : event sort testbench
// =============================================================================
#include "Vevent_sort.h"
#include "verilated.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace {

constexpr int kSources = 9;
constexpr int kDepth = 32;
constexpr int kRecordSpacing = 10;  // the sort's least spacing of one source's records
constexpr int kLagLimit = 12;       // frames open before a start, at most

int passed = 0, failed = 0;

void check(bool ok, const std::string& name, const std::string& detail = "") {
    if (ok) {
        ++passed;
    } else {
        ++failed;
        std::printf("FAIL %s %s\n", name.c_str(), detail.c_str());
    }
}

uint64_t record(uint32_t frame, uint32_t serial, int k) {
    // x carries a serial number so every record is distinct
    return (uint64_t(serial & 0xFFF) << 52) | (uint64_t((serial >> 12) & 0xFFF) << 40) |
           (uint64_t(1 + serial % 4000) << 28) | (uint64_t(frame & 0xFFF) << 16) | uint64_t(k);
}

uint64_t token(uint32_t frame, int label, int ring, int work, int oversized) {
    return (uint64_t(label) << 52) | (uint64_t(ring) << 40) | (uint64_t(frame & 0xFFF) << 16) |
           (uint64_t(work) << 8) | uint64_t(oversized);
}

struct FrameSpec {
    uint32_t number;
    int flags = 0;
    int lost_row = 0;
    int records[kSources] = {};  // records per source
    bool dropped = false;        // no rows: start and end back to back
    int list_half = 0;           // list inputs at the frame's frame_end
    int list_open = 0;
    long gap_before = 0;         // extra cycles before the frame_start
    int cycles = 0;              // frame_start to frame_end, options.frame_cycles if 0
    int token_after = -1;        // tokens of token_mask sent this long after that frame's end
    long token_delay = 0;
    uint32_t token_mask = 0x1FF;
    int straggler_source = -1;   // one more record, sent this long after that frame's end
    int straggler_after = -1;
    long straggler_delay = 0;
    uint32_t straggler_mask = 0;  // more sources with stragglers, stragglers records each
    int stragglers = 1;
    bool not_held = false;       // started while four older frames waited for their markers
    int early = 0;               // released at the lag limit: 1 with word 6 bit 3, 2 either way
    uint32_t late_mask = 0;      // tokens that this release leaves uncounted
};

struct Event {
    long when;
    uint64_t data;
    uint16_t fragments;
};

struct Options {
    int seam_lag = 0;         // extra cycles before the seam source's records and token
    int burst_source = -1;    // records of this source back to back
    int spacing = 0;          // every source's records exactly this far apart, all in step
    long stall_from = -1;     // stripe-to-sys FIFO not drained in this window
    long stall_to = -1;
    bool region_full = false;  // the stall is long enough to fill the regions
    int frame_cycles = 3000;
    int token_cycle = -1;      // every token this many cycles after the frame start
    int dropped_cycles = 2;    // frame_start to frame_end of a dropped frame
    int frame_gap = 200;       // frame_end to the next frame_start
    int seam_hold_frames = 0;  // seam token of frame f after the frame_end of frame f + n
    bool list_noise = false;   // list inputs differ from the frame's values off frame_end
    int drain = 2;             // cycles per word read from the stripe-to-sys FIFO
};

struct Counts {
    uint64_t label = 0, ring = 0, work = 0, oversized = 0, fragments = 0;

    void add(const Counts& other, int sign = 1) {
        label += sign * other.label;
        ring += sign * other.ring;
        work += sign * other.work;
        oversized += sign * other.oversized;
        fragments += sign * other.fragments;
    }

    bool operator==(const Counts& other) const {
        return label == other.label && ring == other.ring && work == other.work && oversized == other.oversized &&
               fragments == other.fragments;
    }
};

struct Expected {
    uint32_t number;
    int flags, lost_row;
    int list_bits;  // marker word 6 bits 1:0
    std::multiset<uint64_t> records;
    uint64_t electrons = 0, multiple = 0;
    Counts counts;  // every token added
    Counts late;    // tokens of late_mask
    bool not_held = false;
    int early = 0;
    size_t stragglers = 0;
};

void run_case(const std::string& name, const std::vector<FrameSpec>& frames, const Options& options,
             uint32_t seed) {
    std::mt19937 random(seed);
    auto dut = std::make_unique<Vevent_sort>();
    std::vector<std::deque<Event>> sources(kSources);
    std::vector<std::pair<long, int>> bus;  // (cycle, frame index), negative index is frame end
    std::vector<Expected> expected;
    uint32_t serial = 0;

    // bus times first, so a held token can name a later frame_end
    std::vector<long> starts, ends;
    long t = 20;
    for (const auto& spec : frames) {
        t += spec.gap_before;
        starts.push_back(t);
        ends.push_back(spec.dropped ? t + options.dropped_cycles : t + (spec.cycles ? spec.cycles : options.frame_cycles));
        t = ends.back() + options.frame_gap;
    }
    const long last_frame = long(frames.size()) - 1;

    for (size_t f = 0; f < frames.size(); ++f) {
        const auto& spec = frames[f];
        int list_bits = (spec.list_half & 1) | ((spec.flags & 1) ? 0 : (spec.list_open & 1) << 1);
        Expected e{spec.number, spec.flags, spec.lost_row, list_bits, {}};
        e.not_held = spec.not_held;
        e.early = spec.early;
        long start = starts[f];
        long end = ends[f];
        bus.push_back({start, int(f)});
        bus.push_back({end, -int(f) - 1});
        for (int s = 0; s < kSources; ++s) {
            long lag = s == kSources - 1 ? options.seam_lag : 0;
            long when = start + 10 + lag;
            for (int r = 0; r < spec.records[s]; ++r) {
                int k = 1 + (random() % 10 == 0 ? 1 + random() % 3 : 0);
                uint64_t rec = record(spec.number, serial++, k);
                if (s == options.burst_source)
                    when += 1;
                else if (options.spacing > 0)
                    when += options.spacing;
                else
                    when += kRecordSpacing + random() % ((spec.cycles ? spec.cycles : options.frame_cycles) /
                                                         (spec.records[s] + 1));
                sources[s].push_back({when, rec, 0});
                e.records.insert(rec);
                e.electrons += k;
                if (k > 1) ++e.multiple;
            }
            if (s == spec.straggler_source || (spec.straggler_mask >> s & 1)) {
                int count = s == spec.straggler_source ? 1 : spec.stragglers;
                for (int r = 0; r < count; ++r) {
                    uint64_t rec = record(spec.number, serial++, 1);
                    sources[s].push_back({ends[size_t(spec.straggler_after)] + spec.straggler_delay +
                                              long(r) * kRecordSpacing, rec, 0});
                    e.records.insert(rec);
                    ++e.electrons;
                    ++e.stragglers;
                }
            }
            int label = random() % 5, ring = random() % 5, work = random() % 3, over = random() % 2;
            int fragments = s == kSources - 1 ? int(random() % 7) : 0;
            long token_end = end;
            if (s == kSources - 1 && options.seam_hold_frames > 0) {
                long later = long(f) + options.seam_hold_frames;
                token_end = ends[std::min(later, last_frame)] + 100 * std::max(0L, later - last_frame);
            }
            long when_token = options.token_cycle >= 0 ? std::max(when + 2, start + options.token_cycle)
                                                       : std::max(when + 2, token_end + 60 + lag + long(random() % 40));
            if (spec.token_after >= 0 && (spec.token_mask >> s & 1))
                when_token = std::max(when + 2, ends[size_t(spec.token_after)] + spec.token_delay);
            sources[s].push_back({when_token, token(spec.number, label, ring, work, over), uint16_t(fragments)});
            Counts sent{uint64_t(label), uint64_t(ring), uint64_t(work), uint64_t(over), uint64_t(fragments)};
            if (spec.late_mask >> s & 1)
                e.late.add(sent);
            else if (!spec.not_held)
                e.counts.add(sent);
        }
        expected.push_back(e);
    }

    // a held token or a straggler is sent in time order with the later frames' words
    for (auto& queue : sources)
        std::stable_sort(queue.begin(), queue.end(), [](const Event& a, const Event& b) { return a.when < b.when; });

    auto tick = [&]() {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
    };
    dut->reset = 1;
    for (int c = 0; c < 4; ++c) tick();
    dut->reset = 0;

    // Off frame_end the list inputs take a value that neither neighbouring
    // frame's marker could show, so a bit sampled in any other cycle is seen.
    // A dropped frame's marker shows only the half bit, which can leave one
    // such value, and otherwise the value changes every cycle.
    std::mt19937 noise_random(seed + 1000);
    auto list_value = [&](size_t f) { return (frames[f].list_half & 1) | (frames[f].list_open & 1) << 1; };
    auto list_mask = [&](size_t f) { return (frames[f].flags & 1) ? 1 : 3; };
    auto list_noise = [&](size_t ended, int previous) {
        std::vector<int> allowed, toggled;
        for (int v = 0; v < 4; ++v) {
            bool clash = false;
            for (size_t f : {ended - 1, ended})
                if (f < frames.size() && (v & list_mask(f)) == (list_value(f) & list_mask(f))) clash = true;
            if (clash) continue;
            allowed.push_back(v);
            if (v != previous) toggled.push_back(v);
        }
        const auto& pool = !toggled.empty() ? toggled : allowed;
        return pool.empty() ? int(noise_random() % 4) : pool[noise_random() % pool.size()];
    };

    std::deque<uint64_t> fifo;
    std::vector<uint64_t> out;
    std::vector<long> sorted_at_start, sorted_at_end, marker_cycles;
    long limit = t + 40000;
    size_t bus_index = 0;
    size_t ended = 0;
    int list_driven = 0;
    for (long cycle = 0; cycle < limit; ++cycle) {
        dut->frame_start = 0;
        dut->frame_end = 0;
        bool at_end = false;
        while (bus_index < bus.size() && bus[bus_index].first == cycle) {
            int f = bus[bus_index].second;
            if (f >= 0) {
                dut->frame_start = 1;
                dut->frame_number = frames[f].number;
                sorted_at_start.push_back(long(dut->sorted_frames));
            } else {
                dut->frame_end = 1;
                dut->frame_flags = frames[-f - 1].flags;
                dut->first_lost_row = frames[-f - 1].lost_row;
                sorted_at_end.push_back(long(dut->sorted_frames));
                list_driven = list_value(size_t(-f - 1));
                ended = size_t(-f);
                at_end = true;
            }
            ++bus_index;
        }
        if (!at_end) list_driven = options.list_noise ? list_noise(ended, list_driven) : 0;
        dut->list_half = list_driven & 1;
        dut->list_open = (list_driven >> 1) & 1;
        uint32_t valid = 0;
        for (int s = 0; s < kSources; ++s) {
            if (!sources[s].empty() && sources[s].front().when <= cycle) {
                uint64_t d = sources[s].front().data;
                dut->source_data[2 * s] = uint32_t(d);
                dut->source_data[2 * s + 1] = uint32_t(d >> 32);
                if (s == kSources - 1) dut->seam_fragment_overflows = sources[s].front().fragments;
                valid |= 1u << s;
                sources[s].pop_front();
            }
        }
        dut->source_valid = valid;
        dut->fifo_write_ready = 1;
        dut->fifo_write_level = uint32_t(fifo.size());
        dut->eval();
        if (dut->fifo_write_valid) {
            if (fifo.size() < size_t(kDepth)) fifo.push_back(dut->fifo_write_data);
            else check(false, name + " writes only with room");
        }
        bool stalled = cycle >= options.stall_from && cycle < options.stall_to;
        if (!stalled && !fifo.empty() && cycle % options.drain == 0) {
            out.push_back(fifo.front());
            fifo.pop_front();
        }
        tick();
        while (marker_cycles.size() < size_t(dut->sorted_frames)) marker_cycles.push_back(cycle);
    }

    // the stream: records of a frame, then its nine marker words
    size_t i = 0;
    uint64_t total_sort = 0, total_fifo = 0, total_released = 0, total_records = 0, not_held_records = 0;
    uint64_t late_records = 0;
    bool any_not_held = std::any_of(frames.begin(), frames.end(),
                                    [](const FrameSpec& f) { return f.not_held || f.early; });
    for (const auto& e : expected) {
        std::multiset<uint64_t> got;
        while (i < out.size() && ((out[i] >> 28) & 0xFFF) != 0) {
            uint32_t frame = (out[i] >> 16) & 0xFFF;
            check(frame == (e.number & 0xFFF), name + " record in its own frame",
                  "frame " + std::to_string(frame) + " expected " + std::to_string(e.number & 0xFFF));
            got.insert(out[i]);
            ++i;
        }
        bool whole = i + 9 <= out.size();
        check(whole, name + " marker present", "frame " + std::to_string(e.number));
        if (!whole) return;
        uint64_t payload[9];
        bool indices = true;
        for (int w = 0; w < 9; ++w) {
            uint64_t m = out[i + w];
            if ((m >> 60) != uint64_t(w) || ((m >> 28) & 0xFFF) != 0 || ((m >> 16) & 0xFFF) != (e.number & 0xFFF))
                indices = false;
            payload[w] = (((m >> 40) & 0xFFFFF) << 16) | (m & 0xFFFF);
        }
        i += 9;
        check(indices, name + " marker word index and frame");
        uint64_t sort_drops = (payload[6] >> 20) & 0xFFFF;
        uint64_t fifo_drops = (payload[6] >> 4) & 0xFFFF;
        total_sort += sort_drops;
        total_fifo += fifo_drops;
        // A frame that is not held shows its number and bit 2 of word 6, and
        // nothing of its own flags, lost row, list bits or counts.
        std::string frame_name = " frame " + std::to_string(e.number);
        int flags = e.not_held ? 0 : e.flags;
        int lost_row = e.not_held ? 0 : e.lost_row;
        int list_bits = e.not_held ? 0 : e.list_bits;
        check((payload[0] >> 4) == e.number && (payload[0] & 15) == uint64_t(flags), name + " marker frame and flags",
              "frame " + std::to_string(payload[0] >> 4) + " flags " + std::to_string(payload[0] & 15) +
                  " expected" + frame_name);
        check((payload[3] >> 26) == uint64_t(lost_row), name + " first lost row");
        bool early = (payload[6] >> 3) & 1;
        check(((payload[6] >> 2) & 1) == (e.not_held ? 1u : 0u), name + " word 6 bit 2 not held",
              frame_name + " bits " + std::to_string((payload[6] >> 2) & 3));
        if (e.early != 2)
            check(early == (e.early == 1), name + " word 6 bit 3 released at the lag limit",
                  frame_name + " bit " + std::to_string(early));

        // every token of the frame added, whatever came between them, and a
        // token left out only by a release at the lag limit
        Counts seen{(payload[4] >> 20) & 0xFFFF, (payload[4] >> 4) & 0xFFFF, (payload[5] >> 20) & 0xFFFF,
                    (payload[7] >> 4) & 0xFFFF, (payload[5] >> 4) & 0xFFFF};
        Counts with = e.counts;
        with.add(e.late);
        Counts want = e.early == 1 ? e.counts : with;
        if (e.early == 2 && !(seen == with)) {
            want = e.counts;
            check(early, name + " token left out only with word 6 bit 3", frame_name);
        }
        check(seen.label == want.label && seen.ring == want.ring, name + " label and ring counts",
              frame_name + " label " + std::to_string(seen.label) + " of " + std::to_string(want.label));
        check(seen.work == want.work && seen.fragments == want.fragments, name + " work queue and fragment counts");
        check(seen.oversized == want.oversized, name + " oversized count");
        check(payload[1] == 0 && payload[2] == 0 && payload[8] == 0, name + " variant words left zero");
        check((payload[6] & 3) == uint64_t(list_bits), name + " list half and list not finished",
              "frame " + std::to_string(e.number) + " bits " + std::to_string(payload[6] & 3) + " expected " +
                  std::to_string(list_bits));
        // every record is released or counted, never both
        bool subset = std::includes(e.records.begin(), e.records.end(), got.begin(), got.end());
        check(subset, name + " released records were sent in that frame", frame_name);
        total_released += got.size();
        total_records += e.records.size();
        if (e.early) late_records += e.stragglers;
        if (e.not_held) {
            not_held_records += e.records.size();
            check(got.empty(), name + " no record released in a frame not held", frame_name);
        } else if (!any_not_held) {
            check(got.size() + sort_drops + fifo_drops == e.records.size(), name + " released plus dropped",
                  std::to_string(got.size()) + " + " + std::to_string(sort_drops) + " + " +
                      std::to_string(fifo_drops) + " of " + std::to_string(e.records.size()));
        }
        uint64_t electrons = 0, multiple = 0;
        for (uint64_t r : got) {
            electrons += r & 7;
            if ((r & 7) > 1) ++multiple;
        }
        check((payload[3] & 0x3FFFFFF) == electrons && ((payload[7] >> 20) & 0xFFFF) == multiple,
              name + " electrons and k > 1 of the released records");
    }
    check(i == out.size(), name + " nothing after the last marker");

    // The records of a frame that is not held are counted in the marker of the
    // frame being released when they come, so only the totals are compared.
    if (any_not_held) {
        check(total_released + total_sort + total_fifo == total_records, name + " released plus dropped, all frames",
              std::to_string(total_released) + " + " + std::to_string(total_sort) + " + " +
                  std::to_string(total_fifo) + " of " + std::to_string(total_records));
        check(total_sort >= not_held_records, name + " records of frames not held counted");
    }
    check(dut->sorted_frames == expected.size(), name + " sorted frame count");
    // a stalled sys side also fills the regions behind the waiting marker
    bool close = options.burst_source >= 0 || (options.spacing > 0 && options.spacing < kRecordSpacing);
    if (!close && options.stall_from < 0)
        check(total_sort >= not_held_records && total_sort <= not_held_records + late_records,
              name + " no sort drop but the frames not held and late records", std::to_string(total_sort));
    if (close) check(total_sort > 0, name + " close records dropped and counted");
    if (options.stall_from < 0) check(total_fifo == 0, name + " no FIFO drop", std::to_string(total_fifo));
    else check(total_fifo > 0, name + " stall drops counted");
    if (options.region_full) check(total_sort > 0, name + " full regions dropped and counted");

    // no marker before its frame's frame_end
    bool after_end = sorted_at_end.size() == frames.size();
    for (size_t f = 0; after_end && f < frames.size(); ++f) after_end = sorted_at_end[f] <= long(f);
    check(after_end, name + " no marker before its frame_end");

    // at most kLagLimit frames open at each frame_start, and a release at the
    // limit within a few marker times of the start that forced it
    long most_open = 0;
    for (size_t f = 0; f < sorted_at_start.size(); ++f) most_open = std::max(most_open, long(f) - sorted_at_start[f]);
    check(most_open <= kLagLimit, name + " frames open at a frame_start", std::to_string(most_open));
    for (size_t f = 0; f < expected.size(); ++f) {
        if (expected[f].early != 1 || f + kLagLimit >= starts.size()) continue;
        long after = f < marker_cycles.size() ? marker_cycles[f] - starts[f + kLagLimit] : -1;
        check(after >= 0 && after < 40, name + " marker soon after the start at the lag limit",
              "frame " + std::to_string(expected[f].number) + " after " + std::to_string(after));
    }

    // n + 1 frames in flight at each frame_end, and a free lane at each frame_start
    if (options.seam_hold_frames > 0) {
        long n = options.seam_hold_frames;
        bool in_flight = sorted_at_end.size() == frames.size() && sorted_at_start.size() == frames.size();
        for (size_t f = 0; in_flight && f < frames.size(); ++f)
            in_flight = sorted_at_end[f] == std::max(0L, long(f) - n) && sorted_at_start[f] >= long(f) - n;
        check(in_flight, name + " frames in flight", std::to_string(n + 1) + " at each frame_end");
    }
    dut->final();
}

FrameSpec frame(uint32_t number, int per_source, std::mt19937& random) {
    FrameSpec f;
    f.number = number;
    for (int s = 0; s < kSources; ++s) f.records[s] = per_source / 2 + random() % (per_source + 1);
    return f;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::mt19937 random(5);
    Options plain;

    run_case("three_frames", {frame(100, 20, random), frame(101, 20, random), frame(102, 20, random)}, plain, 1);

    // the seam source runs a frame behind the channels
    Options lag = plain;
    lag.seam_lag = 3500;
    run_case("seam_lag", {frame(4094, 15, random), frame(4095, 15, random), frame(4096, 15, random)}, lag, 2);

    // dropped and partial frames: flags, lost row, tokens with nothing else
    {
        FrameSpec d;
        d.number = 7;
        d.flags = 1 | 4;
        d.dropped = true;
        FrameSpec p = frame(8, 10, random);
        p.flags = 2 | 8;
        p.lost_row = 517;
        run_case("dropped_partial", {frame(6, 10, random), d, p}, plain, 3);
    }

    // a source with back-to-back records overflows its stage
    Options burst = plain;
    burst.burst_source = 2;
    run_case("stage_burst", {frame(20, 30, random), frame(21, 30, random)}, burst, 4);

    // nine sources in step at the least spacing lose nothing, one cycle closer they do
    Options least = plain;
    least.spacing = kRecordSpacing;
    run_case("least_spacing", {frame(40, 30, random), frame(41, 30, random)}, least, 6);
    Options closer = plain;
    closer.spacing = kRecordSpacing - 1;
    run_case("below_spacing", {frame(50, 30, random), frame(51, 30, random)}, closer, 7);

    // the sys side stops reading: records are dropped and counted, markers stay whole
    Options stall = plain;
    stall.stall_from = 500;
    stall.stall_to = 5000;
    run_case("marker_reserve", {frame(30, 40, random), frame(31, 40, random), frame(32, 40, random)}, stall, 5);

    // a longer stall holds the first marker while the next two frames arrive, so
    // their regions fill and the surplus is dropped and counted
    Options fill = plain;
    fill.stall_from = 500;
    fill.stall_to = 9000;
    fill.region_full = true;
    run_case("region_full", {frame(60, 90, random), frame(61, 90, random), frame(62, 90, random)}, fill, 8);

    // Four frames in flight, the seam token of each held until three frames
    // later, each frame with its own list bits. Two dropped frames come with
    // list_open set and must show bit 1 clear, and a partial frame keeps it.
    {
        const int halves[8] = {1, 0, 1, 0, 1, 0, 1, 0};
        const int opens[8] = {0, 1, 1, 0, 1, 1, 0, 1};
        std::vector<FrameSpec> frames;
        for (int f = 0; f < 8; ++f) {
            FrameSpec spec = frame(4093 + f, 6, random);
            spec.list_half = halves[f];
            spec.list_open = opens[f];
            frames.push_back(spec);
        }
        for (int f : {2, 5}) {
            FrameSpec& d = frames[f];
            d.dropped = true;
            d.flags = f == 2 ? (1 | 4) : 1;
            for (int& r : d.records) r = 0;
        }
        frames[4].flags = 2;
        frames[4].lost_row = 301;
        Options lanes = plain;
        lanes.frame_cycles = 1500;
        lanes.frame_gap = 400;
        lanes.dropped_cycles = 1;
        lanes.seam_hold_frames = 3;
        lanes.list_noise = true;
        run_case("list_half_lane", frames, lanes, 10);
    }

    // A partial frame of ten rows and the dropped frame that its leftover frame
    // sync opens 179 cycles after it. Seven sources send the tokens of both
    // frames two cycles apart once both have ended, and each token is kept
    // until it is counted in its own frame.
    {
        FrameSpec partial = frame(200, 6, random);
        partial.flags = 2;
        partial.lost_row = 1;
        FrameSpec dropped;
        dropped.number = 201;
        dropped.flags = 1 | 8;
        dropped.dropped = true;
        for (FrameSpec* f : {&partial, &dropped}) {
            f->token_after = 1;
            f->token_mask = 0x16F;
        }
        partial.token_delay = 4600 / 11;
        dropped.token_delay = partial.token_delay + 2;
        Options pair = plain;
        pair.frame_cycles = 1750;
        pair.frame_gap = 179;
        pair.dropped_cycles = 1;
        run_case("token_pair", {partial, dropped, frame(202, 6, random)}, pair, 11);
    }

    // Every source sends the token of the first frame in the same cycle, and
    // one source sends its token of the second frame a growing number of
    // cycles later, before and after its first is granted.
    for (int source : {4, kSources - 1}) {
        Options pair = plain;
        pair.spacing = kRecordSpacing;
        pair.frame_cycles = 1000;
        std::string name = "token_pair_" + std::to_string(source);
        for (int offset = 1; offset <= 90; ++offset) {
            std::mt19937 frame_random(9);
            FrameSpec first = frame(70, 8, frame_random);
            FrameSpec second = frame(71, 8, frame_random);
            first.token_after = 1;
            first.token_delay = 400;
            second.token_after = 1;
            second.token_mask = 1u << source;
            second.token_delay = 400 + offset;
            run_case(name, {first, second}, pair, 9);
        }
    }

    // A busy frame whose tokens come late, then eight frames of two row times.
    // Frames n+4 to n+8 start while n waits and are not held. Their markers
    // still leave in order. The tokens of n+8 follow those of n, in the same
    // lane, two cycles behind. A straggler record and late tokens of n+4 come
    // while it is within R to R+3 but has no lane, and n+12 later takes that
    // lane.
    {
        std::vector<FrameSpec> frames;
        for (int f = 0; f < 13; ++f) {
            FrameSpec spec = frame(4090 + f, f == 0 ? 20 : 2, random);
            spec.cycles = f == 0 ? 3000 : 350;
            spec.list_half = f & 1;
            spec.flags = f == 6 ? 2 : 0;
            spec.lost_row = f == 6 ? 1 : 0;
            spec.not_held = f >= 4 && f <= 8;
            frames.push_back(spec);
        }
        frames[0].token_after = 8;
        frames[0].token_delay = 300;
        frames[1].token_after = 8;
        frames[1].token_delay = 1500;
        frames[4].straggler_source = 3;
        frames[4].straggler_after = 8;
        frames[4].straggler_delay = 900;
        frames[4].token_after = 8;
        frames[4].token_mask = 0x0F0;
        frames[4].token_delay = 950;
        frames[5].token_after = 8;
        frames[5].token_delay = 1000;
        frames[8].token_after = 8;
        frames[8].token_delay = 302;
        frames[9].gap_before = 2500;
        run_case("frames_not_held", frames, plain, 12);
    }

    // The last frame is not held and is still running when the release reaches
    // it, so its marker waits for its frame_end.
    {
        std::vector<FrameSpec> frames;
        for (int f = 0; f < 5; ++f) {
            FrameSpec spec = frame(500 + f, 3, random);
            spec.cycles = f == 4 ? 3000 : 350;
            spec.not_held = f == 4;
            frames.push_back(spec);
        }
        frames[0].token_after = 3;
        frames[0].token_delay = 400;
        run_case("last_not_held", frames, plain, 13);
    }

    // One source holds back its token of frame 0 while 19 one-row frames
    // follow. The start of frame 12 releases frame 0 at the lag limit, frames
    // 4 to 14 are not held, since frames 1 to 3 release their records after
    // it, and the token and three records of frame 0 that come after its
    // marker are dropped. Frame 16 takes frame 0's lane.
    Options one_row = plain;
    one_row.frame_cycles = 100;
    one_row.frame_gap = 75;
    one_row.drain = 1;
    {
        std::vector<FrameSpec> frames;
        for (int f = 0; f < 20; ++f) {
            FrameSpec spec = frame(4088 + f, 2, random);
            spec.not_held = f >= 4 && f <= 14;
            frames.push_back(spec);
        }
        frames[0].early = 1;
        frames[0].late_mask = 1u << 5;
        frames[0].token_after = 14;
        frames[0].token_mask = 1u << 5;
        frames[0].token_delay = 30;
        frames[0].straggler_mask = 1u << 5;
        frames[0].stragglers = 3;
        frames[0].straggler_after = 14;
        frames[0].straggler_delay = 20;
        run_case("lag_limit_one_row", frames, one_row, 14);
    }

    // Every source holds back its token of frame 4, whose lane held frame 0's
    // counts, so the release at the limit reports zero counts.
    {
        std::vector<FrameSpec> frames;
        for (int f = 0; f < 20; ++f) {
            FrameSpec spec = frame(800 + f, 2, random);
            spec.not_held = f >= 8 && f <= 16;
            frames.push_back(spec);
        }
        frames[4].early = 1;
        frames[4].late_mask = 0x1FF;
        frames[4].token_after = 18;
        frames[4].token_delay = 30;
        frames[17].gap_before = 400;
        run_case("lag_limit_no_token", frames, one_row, 17);
    }

    // The seam source sends the tokens of frames 0 to 5 fourteen two-row
    // frames late, so frames 0 to 3 are released one after another by the
    // starts of frames 12 to 15, and frames 4 to 15 are not held. Every
    // source sends records of frame 0 just before its release, so some wait
    // in the regions behind its marker and are dropped there.
    {
        Options two_row = plain;
        two_row.frame_cycles = 250;
        two_row.frame_gap = 100;
        two_row.drain = 1;
        std::vector<FrameSpec> frames;
        for (int f = 0; f < 24; ++f) {
            FrameSpec spec = frame(300 + f, 3, random);
            spec.not_held = f >= 4 && f <= 15;
            if (f <= 5) {
                spec.token_after = f + 14;
                spec.token_mask = 1u << (kSources - 1);
                spec.token_delay = 20;
                spec.late_mask = f <= 3 ? spec.token_mask : 0;
                spec.early = f <= 3 ? 1 : 0;
            }
            frames.push_back(spec);
        }
        frames[0].straggler_mask = 0x1FF;
        frames[0].stragglers = 4;
        frames[0].straggler_after = 11;
        frames[0].straggler_delay = 100 - 30;
        run_case("lag_limit_chain", frames, two_row, 15);
    }

    // The held-back token comes from 30 cycles before to 30 cycles after the
    // start at the limit. It is counted in frame 0, or frame 0 shows bit 3,
    // and it is never counted in frame 16, which takes the same lane. Frame 13
    // starts once the markers of frames 1 to 12 have left.
    for (int offset = -30; offset <= 30; ++offset) {
        std::mt19937 frame_random(16);
        std::vector<FrameSpec> frames;
        for (int f = 0; f < 18; ++f) {
            FrameSpec spec = frame(40 + f, 1, frame_random);
            spec.not_held = f >= 4 && f <= 12;
            frames.push_back(spec);
        }
        frames[13].gap_before = 400;
        frames[0].early = 2;
        frames[0].late_mask = 1u << 2;
        frames[0].token_after = 11;
        frames[0].token_mask = 1u << 2;
        frames[0].token_delay = one_row.frame_gap + offset;
        if (offset < -20) frames[0].early = 0;
        if (offset > 10) frames[0].early = 1;
        run_case("lag_limit_token_edge " + std::to_string(offset), frames, one_row, 16);
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
