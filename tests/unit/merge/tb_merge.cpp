// =============================================================================
// tb_merge.cpp : merge unit testbench with channel and estimator stand-ins
// =============================================================================
#include "verilated.h"

// With SEAM_ESTIMATOR the unit runs with the real estimator core, and every
// record is compared with the model's estimate of the whole blob.
#ifdef SEAM_ESTIMATOR
#include "Vseam_top.h"
#include "estimator.hpp"
using Dut = Vseam_top;
#else
#include "Vmerge_unit.h"
#ifdef USED_COUNT_VISIBLE
#include "Vmerge_unit___024root.h"
#endif
using Dut = Vmerge_unit;
#endif

// With FLOOD_FRAMES the full frames of the model's track generator are built.
#ifdef FLOOD_FRAMES
#include "chain.hpp"
#include "tracks.hpp"
#endif

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <tuple>
#include <string>
#include <vector>

namespace {

using u128 = unsigned __int128;

constexpr int kStripes = 8;
constexpr int kRowCycles = 175;
constexpr int kBurst = 128;

struct Pixel {
    int x, y, i;
    bool operator<(const Pixel& o) const {
        return std::tie(y, x, i) < std::tie(o.y, o.x, o.i);
    }
    bool operator==(const Pixel& o) const { return x == o.x && y == o.y && i == o.i; }
};

struct Moments {
    uint64_t n = 0, x_min = 0, x_max = 0, y_min = 0, y_max = 0;
    uint64_t s_i = 0, s_ix = 0, s_iy = 0, s_ixx = 0, s_iyy = 0, s_ixy = 0;
    bool oversized = false;
    bool operator==(const Moments& o) const {
        return n == o.n && x_min == o.x_min && x_max == o.x_max && y_min == o.y_min &&
               y_max == o.y_max && s_i == o.s_i && s_ix == o.s_ix && s_iy == o.s_iy &&
               s_ixx == o.s_ixx && s_iyy == o.s_iyy && s_ixy == o.s_ixy && oversized == o.oversized;
    }
};

Moments moments_of(const std::vector<Pixel>& pixels) {
    Moments m;
    for (const auto& p : pixels) {
        if (m.n == 1024) {
            m.oversized = true;
            break;
        }
        uint64_t x = p.x, y = p.y, i = p.i;
        if (m.n == 0) {
            m.x_min = m.x_max = x;
            m.y_min = m.y_max = y;
        }
        m.x_min = std::min(m.x_min, x);
        m.x_max = std::max(m.x_max, x);
        m.y_min = std::min(m.y_min, y);
        m.y_max = std::max(m.y_max, y);
        ++m.n;
        m.s_i += i;
        m.s_ix += i * x;
        m.s_iy += i * y;
        m.s_ixx += i * x * x;
        m.s_iyy += i * y * y;
        m.s_ixy += i * x * y;
    }
    return m;
}

// 252-bit record, four 64-bit words
struct Bits256 {
    uint64_t w[4] = {0, 0, 0, 0};
    void put(int lsb, int width, uint64_t value) {
        for (int b = 0; b < width; ++b)
            if ((value >> b) & 1) w[(lsb + b) / 64] |= uint64_t(1) << ((lsb + b) % 64);
    }
    uint64_t get(int lsb, int width) const {
        uint64_t v = 0;
        for (int b = 0; b < width; ++b)
            if ((w[(lsb + b) / 64] >> ((lsb + b) % 64)) & 1) v |= uint64_t(1) << b;
        return v;
    }
};

Bits256 pack(const Moments& m) {
    Bits256 r;
    r.put(0, 11, m.n);
    r.put(11, 10, m.x_min);
    r.put(21, 10, m.x_max);
    r.put(31, 10, m.y_min);
    r.put(41, 10, m.y_max);
    r.put(51, 20, m.s_i);
    r.put(71, 30, m.s_ix);
    r.put(101, 30, m.s_iy);
    r.put(131, 40, m.s_ixx);
    r.put(171, 40, m.s_iyy);
    r.put(211, 40, m.s_ixy);
    r.put(251, 1, m.oversized);
    return r;
}

Moments unpack(const Bits256& r) {
    Moments m;
    m.n = r.get(0, 11);
    m.x_min = r.get(11, 10);
    m.x_max = r.get(21, 10);
    m.y_min = r.get(31, 10);
    m.y_max = r.get(41, 10);
    m.s_i = r.get(51, 20);
    m.s_ix = r.get(71, 30);
    m.s_iy = r.get(101, 30);
    m.s_ixx = r.get(131, 40);
    m.s_iyy = r.get(171, 40);
    m.s_ixy = r.get(211, 40);
    m.oversized = r.get(251, 1);
    return m;
}

// =============================================================================
// Frames and expected seam blobs
// =============================================================================

struct Frame {
    uint32_t number = 0;
    std::vector<int> rows;                 // row numbers in order
    std::map<std::pair<int, int>, int> fg;  // (row, x) -> I
};

// 8-connected blobs over the whole width; those touching a stripe edge column
std::vector<std::vector<Pixel>> seam_blobs(const Frame& f) {
    std::map<std::pair<int, int>, int> id;
    std::vector<std::vector<Pixel>> blobs;
    std::vector<std::vector<Pixel>> out;
    std::map<int, int> row_index;
    for (size_t k = 0; k < f.rows.size(); ++k) row_index[f.rows[k]] = int(k);
    for (const auto& [key, value] : f.fg) {
        if (id.count(key)) continue;
        std::vector<Pixel> blob;
        std::vector<std::pair<int, int>> stack{key};
        id[key] = int(blobs.size());
        while (!stack.empty()) {
            auto [row, x] = stack.back();
            stack.pop_back();
            blob.push_back({x, row, f.fg.at({row, x})});
            int k = row_index[row];
            for (int dk = -1; dk <= 1; ++dk) {
                int kk = k + dk;
                if (kk < 0 || kk >= int(f.rows.size())) continue;
                int r2 = f.rows[kk];
                if (dk != 0 && std::abs(r2 - row) != 1) continue;
                for (int dx = -1; dx <= 1; ++dx) {
                    std::pair<int, int> n{r2, x + dx};
                    if (!f.fg.count(n) || id.count(n)) continue;
                    id[n] = int(blobs.size());
                    stack.push_back(n);
                }
            }
        }
        blobs.push_back(blob);
    }
    for (auto& b : blobs) {
        bool edge = false;
        for (const auto& p : b)
            if (p.x % 128 == 0 || p.x % 128 == 127) edge = true;
        if (!edge) continue;
        std::sort(b.begin(), b.end());
        out.push_back(b);
    }
    return out;
}

// =============================================================================
// Channel stand-in: raster labeler, fragment and pixel ports
// =============================================================================

struct Options {
    int walk_delay[kStripes] = {0, 0, 0, 0, 0, 0, 0, 0};  // extra cycles before each walk
    bool lifo_labels = false;                                // reuse a freed label at once
    int suppress_end_stripe = -1;                            // one END never sent
    int burst_stripe = -1;                                   // junk MERGE burst in frame 0
    int burst_length = 0;
    bool burst_at_end = false;                               // the burst just before FRAME_END
    int oversized_stripe = -1;                               // flag fragments of a stripe oversized
    bool reset_before_last = false;                          // stripe reset ends as the last frame starts
    int end_hold_stripe = -1;                                // first FRAME_END of a stripe held back
    long end_hold = 0;
};

struct Timed72 {
    long when;
    u128 data;
    int frame = 0;
};
struct Timed48 {
    long when;
    uint64_t data;
    int frame = 0;
};

u128 field(u128 v, int lsb) { return v << lsb; }

class Channel {
public:
    Channel(int stripe, const Options& options) : stripe_(stripe), options_(options) {
        for (int l = 0; l < 512; ++l) generation_[l] = 15;
    }

    void run_frame(const Frame& f, long start) {
        ++frame_index_;
        std::vector<Run> previous;
        int previous_row = -10;
        long t = start;
        for (size_t k = 0; k < f.rows.size(); ++k) {
            int row = f.rows[k];
            t = start + long(k) * kRowCycles;
            long slack = t + kBurst + 6;
            bool adjacent = row == previous_row + 1;
            std::vector<Run> current;
            // runs of this row
            for (int c = 0; c < 128; ++c) {
                int x = 128 * stripe_ + c;
                if (!f.fg.count({row, x})) continue;
                if (!current.empty() && current.back().c1 == c - 1) {
                    current.back().c1 = c;
                } else {
                    current.push_back({c, c, -1});
                }
            }
            for (auto& run : current) {
                std::vector<int> roots;
                if (adjacent)
                    for (const auto& p : previous)
                        if (p.c0 <= run.c1 + 1 && p.c1 >= run.c0 - 1) {
                            int r = root(p.label);
                            if (std::find(roots.begin(), roots.end(), r) == roots.end()) roots.push_back(r);
                        }
                int label;
                if (roots.empty()) {
                    label = take_label();
                } else {
                    label = roots[0];
                    for (size_t j = 1; j < roots.size(); ++j) merge(roots[j], label, slack);
                }
                run.label = label;
                for (int c = run.c0; c <= run.c1; ++c) {
                    int x = 128 * stripe_ + c;
                    pixels_[label].push_back({x, row, f.fg.at({row, x})});
                }
                last_row_[label] = row;
            }
            // EDGE for every row
            int left = -1, right = -1;
            for (const auto& run : current) {
                if (run.c0 == 0) left = root(run.label);
                if (run.c1 == 127) right = root(run.label);
            }
            if (left >= 0) edge_[left] = true;
            if (right >= 0) edge_[right] = true;
            u128 edge = field(1, 68) | field(u128(row), 58);
            if (left >= 0) edge |= field(1, 57) | field(u128(id(left)), 44);
            if (right >= 0) edge |= field(1, 43) | field(u128(id(right)), 30);
            send(slack, edge);
            // completions of blobs that did not continue
            for (int l : alive_roots())
                if (last_row_[l] != row) complete(l, row, slack);
            previous = current;
            previous_row = row;
        }
        long end = start + long(f.rows.size()) * kRowCycles;
        for (int l : alive_roots()) complete(l, f.rows.back() + 1, end + kBurst + 6);
        long end_when = end + kBurst + 6;
        if (options_.end_hold_stripe == stripe_ && frame_index_ == 1) end_when += options_.end_hold;
        if (options_.burst_stripe == stripe_ && options_.burst_at_end && f.number == first_frame_)
            for (int j = 0; j < options_.burst_length; ++j)
                send(end_when, field(2, 68) | field(u128(0x1F0), 55) | field(u128(0x1F1), 42));
        send(end_when, field(5, 68) | field(u128(f.number & 0xFFF), 56));
        if (options_.burst_stripe == stripe_ && !options_.burst_at_end && f.number == first_frame_) {
            for (int j = 0; j < options_.burst_length; ++j)
                send(start + 3 * kRowCycles + kBurst + 6, field(2, 68) | field(u128(0x1F0), 55) | field(u128(0x1F1), 42));
        }
    }

    void set_first_frame(uint32_t n) { first_frame_ = n; }

    std::deque<Timed72> fragment;
    std::deque<Timed48> pixel;
    int fragments_sent = 0;
    int frame_index_ = 0;

private:
    struct Run {
        int c0, c1, label;
    };

    int stripe_;
    Options options_;
    uint32_t first_frame_ = 0;
    int generation_[512];
    int parent_[512] = {};
    bool alive_[512] = {};
    bool edge_[512] = {};
    int last_row_[512] = {};
    std::vector<Pixel> pixels_[512];
    std::vector<int> members_[512];
    int never_used_ = 0;
    std::deque<int> free_list_;
    long fragment_clock_ = 0;
    long walk_clock_ = 0;

    int id(int label) const { return ((generation_[label] & 15) << 9) | label; }

    int root(int label) const {
        while (parent_[label] != label) label = parent_[label];
        return label;
    }

    std::vector<int> alive_roots() const {
        std::vector<int> roots;
        for (int l = 0; l < 512; ++l)
            if (alive_[l] && parent_[l] == l) roots.push_back(l);
        return roots;
    }

    int take_label() {
        int l;
        if (options_.lifo_labels && !free_list_.empty()) {
            l = free_list_.back();
            free_list_.pop_back();
        } else if (never_used_ < 512) {
            l = never_used_++;
        } else {
            l = free_list_.front();
            free_list_.pop_front();
        }
        generation_[l] = (generation_[l] + 1) & 15;
        parent_[l] = l;
        alive_[l] = true;
        edge_[l] = false;
        pixels_[l].clear();
        members_[l] = {l};
        return l;
    }

    void merge(int victim, int survivor, long when) {
        if (edge_[victim]) {
            send(when, field(2, 68) | field(u128(id(victim)), 55) | field(u128(id(survivor)), 42));
            edge_[survivor] = true;
        }
        parent_[victim] = survivor;
        pixels_[survivor].insert(pixels_[survivor].end(), pixels_[victim].begin(), pixels_[victim].end());
        members_[survivor].insert(members_[survivor].end(), members_[victim].begin(), members_[victim].end());
        last_row_[survivor] = std::max(last_row_[survivor], last_row_[victim]);
    }

    void complete(int l, int row, long when) {
        if (edge_[l]) {
            Moments m = moments_of(pixels_[l]);
            if (options_.oversized_stripe == stripe_) m.oversized = true;
            Bits256 b = pack(m);
            long sent = send(when, field(3, 68) | field(u128(id(l)), 55) | field(u128(row & 1023), 45));
            for (int beat = 0; beat < 4; ++beat) send(when, field(4, 68) | u128(b.w[beat]));
            ++fragments_sent;
            // walk in completion order, two cycles per pixel, newest pixel first
            long t = std::max(sent + 2 + options_.walk_delay[stripe_], walk_clock_);
            if (options_.oversized_stripe != stripe_) {
                for (auto it = pixels_[l].rbegin(); it != pixels_[l].rend(); ++it) {
                    uint64_t p = (uint64_t(1) << 45) | (uint64_t(id(l)) << 32) | (uint64_t(it->x) << 20) |
                                 (uint64_t(it->y) << 10) | uint64_t(it->i);
                    pixel.push_back({t, p, frame_index_});
                    t += 2;
                }
            }
            bool suppress = options_.suppress_end_stripe == stripe_;
            if (suppress) options_.suppress_end_stripe = -1;
            else pixel.push_back({t, (uint64_t(2) << 45) | (uint64_t(id(l)) << 32), frame_index_});
            walk_clock_ = t + 2;
        }
        for (int member : members_[l]) {
            alive_[member] = false;
            free_list_.push_back(member);
        }
    }

    long send(long when, u128 data) {
        fragment_clock_ = std::max(fragment_clock_ + 1, when);
        fragment.push_back({fragment_clock_, data, frame_index_});
        return fragment_clock_;
    }
};

// =============================================================================
// Simulation
// =============================================================================

struct Measured {
    uint32_t frame;
    Moments moments;
    std::vector<Pixel> pixels;
};

struct Token {
    uint32_t frame;
    int pixel_overflows, oversized, fragment_overflows;
    size_t records_before;
    long cycle;
};

// the event sort's least spacing of one source's records
#ifndef SORT_RECORD_SPACING
#define SORT_RECORD_SPACING 10
#endif

struct Result {
    int largest_used_count = 0;
    std::vector<Measured> measured;
    std::vector<uint64_t> records;
    std::vector<Token> tokens;
    bool timed_out = false;
    long last_record = -1;
    long closest_records = 1L << 30;
};

// measured blobs of one frame, each blob's pixels sorted
std::multiset<std::vector<Pixel>> measured_blobs(const Result& r, uint32_t frame) {
    std::multiset<std::vector<Pixel>> blobs;
    for (const auto& m : r.measured) {
        if (m.frame != frame) continue;
        auto p = m.pixels;
        std::sort(p.begin(), p.end());
        blobs.insert(p);
    }
    return blobs;
}

void set_wide(VlWide<18>& w, int lsb, int width, uint64_t value) {
    for (int b = 0; b < width; ++b) {
        int bit = lsb + b;
        uint32_t mask = 1u << (bit % 32);
        if ((value >> b) & 1) w[bit / 32] |= mask;
        else w[bit / 32] &= ~mask;
    }
}

void set_wide12(VlWide<12>& w, int lsb, int width, uint64_t value) {
    for (int b = 0; b < width; ++b) {
        int bit = lsb + b;
        uint32_t mask = 1u << (bit % 32);
        if ((value >> b) & 1) w[bit / 32] |= mask;
        else w[bit / 32] &= ~mask;
    }
}

// port events cycle by cycle, written when MERGE_PORT_TRACE names a file
FILE* port_trace() {
    static FILE* file = std::getenv("MERGE_PORT_TRACE") ? std::fopen(std::getenv("MERGE_PORT_TRACE"), "a") : nullptr;
    return file;
}

Result simulate(const std::vector<Frame>& frames, const Options& options, uint32_t seed) {
    Result result;
    std::mt19937 random(seed);
    auto dut = std::make_unique<Dut>();
#ifdef SEAM_ESTIMATOR
    readout::EstimatorSettings settings = readout::default_estimator_settings();
    for (int w = 0; w < 6; ++w) dut->estimator_settings[w] = settings.words[w];
#endif
    std::vector<Channel> channels;
    for (int s = 0; s < kStripes; ++s) {
        channels.emplace_back(s, options);
        channels.back().set_first_frame(frames.front().number);
    }
    std::vector<std::pair<long, uint32_t>> frame_starts;
    long t0 = 40;
    for (const auto& f : frames) {
        frame_starts.push_back({t0, f.number});
        for (auto& c : channels) c.run_frame(f, t0 + kRowCycles);
        t0 += long(f.rows.size() + 1) * kRowCycles + 10;
    }

    // estimator stand-in
    enum { IDLE, PIXELS, HOLD } state = IDLE;
    Measured current;
    long record_at = 0;
    int blob_count = 0;

    auto tick = [&]() {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
    };

    dut->reset = 1;
    for (int c = 0; c < 5; ++c) tick();
    dut->reset = 0;

    // a stripe reset in mid-traffic: the channels restart with it, so their
    // earlier messages are gone, and the last frame starts in the first cycle after it
    long reset_end = options.reset_before_last ? frame_starts.back().first : -1;
    if (reset_end >= 0)
        for (auto& c : channels) {
            int last = int(frames.size());
            for (auto* q : {&c.fragment}) {
                std::deque<Timed72> kept;
                for (const auto& m : *q)
                    if (m.frame == last || m.when < reset_end - 4) kept.push_back(m);
                *q = kept;
            }
            std::deque<Timed48> kept;
            for (const auto& m : c.pixel)
                if (m.frame == last || m.when < reset_end - 4) kept.push_back(m);
            c.pixel = kept;
        }

    long limit = t0 + 200000;
    size_t start_index = 0;
    for (long cycle = 0; cycle < limit; ++cycle) {
        // stimulus
        dut->reset = reset_end >= 0 && cycle >= reset_end - 4 && cycle < reset_end;
        dut->frame_start = 0;
        if (start_index < frame_starts.size() && frame_starts[start_index].first == cycle) {
            dut->frame_start = 1;
            dut->frame_number = frame_starts[start_index].second & 0xFFF;
            ++start_index;
        }
        uint32_t fragment_valid = 0, pixel_valid = 0;
        for (int s = 0; s < kStripes; ++s) {
            auto& c = channels[s];
            if (!c.fragment.empty() && c.fragment.front().when <= cycle) {
                u128 d = c.fragment.front().data;
                set_wide(dut->fragment_data, 72 * s, 64, uint64_t(d));
                set_wide(dut->fragment_data, 72 * s + 64, 8, uint64_t(d >> 64));
                fragment_valid |= 1u << s;
                c.fragment.pop_front();
            }
            if (!c.pixel.empty() && c.pixel.front().when <= cycle) {
                set_wide12(dut->seam_pixel_data, 48 * s, 48, c.pixel.front().data);
                pixel_valid |= 1u << s;
                c.pixel.pop_front();
            }
        }
        dut->fragment_valid = fragment_valid;
        dut->seam_pixel_valid = pixel_valid;

#ifndef SEAM_ESTIMATOR
        // estimator handshakes, sampled before the edge
        dut->estimator_start_ready = state == IDLE && (random() % 4 != 0);
        dut->estimator_pixel_ready = state == PIXELS && (random() % 3 != 0);
        dut->estimator_record_valid = 0;
        if (state == HOLD && cycle >= record_at) {
            uint64_t record = (uint64_t(blob_count & 0xFFF) << 52) | (uint64_t(current.pixels.size() & 0xFFF) << 40) |
                              (uint64_t(1 + (current.pixels.size() % 4000)) << 28) |
                              (uint64_t(current.frame & 0xFFF) << 16) | 1;
            dut->estimator_record_valid = 1;
            dut->estimator_record_data = record;
            result.measured.push_back(current);
            ++blob_count;
            state = IDLE;
        }
        dut->eval();
        bool start = dut->estimator_start && dut->estimator_start_ready;
        bool pixel = dut->estimator_pixel_valid && dut->estimator_pixel_ready;
        if (start) {
            Bits256 b;
            for (int w = 0; w < 4; ++w) {
                uint64_t lo = dut->estimator_moments[2 * w];
                uint64_t hi = 2 * w + 1 < 8 ? dut->estimator_moments[2 * w + 1] : 0;
                b.w[w] = lo | (hi << 32);
            }
            b.w[3] &= (uint64_t(1) << 60) - 1;
            current = Measured{dut->estimator_frame, unpack(b), {}};
            state = PIXELS;
        }
        if (port_trace() && start) {
            std::fprintf(port_trace(), "%ld start %u", cycle, unsigned(dut->estimator_frame));
            for (int w = 7; w >= 0; --w) std::fprintf(port_trace(), " %08x", unsigned(dut->estimator_moments[w]));
            std::fprintf(port_trace(), "\n");
        }
        if (port_trace() && pixel)
            std::fprintf(port_trace(), "%ld pixel %u %u %u %u\n", cycle, unsigned(dut->estimator_pixel_x),
                         unsigned(dut->estimator_pixel_y), unsigned(dut->estimator_pixel_intensity),
                         unsigned(dut->estimator_pixel_last));
        if (pixel && state == PIXELS) {
            current.pixels.push_back({int(dut->estimator_pixel_x), int(dut->estimator_pixel_y),
                                      int(dut->estimator_pixel_intensity)});
            if (dut->estimator_pixel_last) {
                state = HOLD;
                record_at = cycle + 3 + random() % 30;
            }
        }
#else
        dut->eval();
#endif
        tick();
#ifdef USED_COUNT_VISIBLE
        for (int p = 0; p < 2; ++p)
            result.largest_used_count = std::max(result.largest_used_count,
                                                 int(dut->rootp->merge_unit__DOT__used_count[p]));
#endif

        // record port after the edge
        if (dut->record_valid) {
            uint64_t r = dut->record_data;
            if (port_trace())
                std::fprintf(port_trace(), "%ld record %016llx %u\n", cycle, (unsigned long long)r,
                             unsigned(dut->record_fragment_overflows));
            if (((r >> 28) & 0xFFF) == 0) {
                result.tokens.push_back({uint32_t((r >> 16) & 0xFFF), int((r >> 40) & 0xFFF), int(r & 0xFF),
                                         int(dut->record_fragment_overflows), result.records.size(), cycle});
            } else {
                result.records.push_back(r);
                if (result.last_record >= 0)
                    result.closest_records = std::min(result.closest_records, cycle - result.last_record);
                result.last_record = cycle;
            }
        }
        if (cycle > t0 && result.tokens.size() >= frames.size() && state == IDLE) break;
        if (cycle == limit - 1) result.timed_out = true;
    }
    dut->final();
    return result;
}

// =============================================================================
// Checks
// =============================================================================

int passed = 0, failed = 0;
std::string only;

void check(bool ok, const std::string& name, const std::string& detail = "") {
    if (ok) {
        ++passed;
    } else {
        ++failed;
        std::printf("FAIL %s %s\n", name.c_str(), detail.c_str());
    }
}

struct Expect {
    int fragment_overflows = 0;   // exact, or -1 for at least one
    int oversized = 0;
    bool blobs_exact = true;      // every seam blob measured once
};

void run_case(const std::string& name, const std::vector<Frame>& frames, const Options& options,
              const Expect& expect, uint32_t seed = 1) {
    if (!only.empty() && name.rfind(only, 0) != 0) return;
    Result r = simulate(frames, options, seed);
    check(!r.timed_out, name + " completes");
    check(r.tokens.size() == frames.size(), name + " one token per frame",
          std::to_string(r.tokens.size()) + " tokens");
    int total_fragment = 0, total_oversized = 0;
    for (size_t k = 0; k < r.tokens.size() && k < frames.size(); ++k) {
        check(r.tokens[k].frame == (frames[k].number & 0xFFF), name + " token frame order");
        total_fragment += r.tokens[k].fragment_overflows;
        total_oversized += r.tokens[k].oversized;
        check(r.tokens[k].pixel_overflows == 0, name + " no pixel store overflow");
    }
    if (expect.fragment_overflows >= 0)
        check(total_fragment == expect.fragment_overflows, name + " fragment overflows",
              std::to_string(total_fragment));
    else
        check(total_fragment > 0, name + " fragment overflows counted", std::to_string(total_fragment));
    check(total_oversized == expect.oversized, name + " oversized count", std::to_string(total_oversized));
    check(r.records.size() == r.measured.size(), name + " one record per measured blob");
    check(r.largest_used_count <= 64, name + " used counts within the 64 slots",
          std::to_string(r.largest_used_count));

    // records of a frame come before its token
    size_t token_index = 0;
    for (size_t j = 0; j < r.records.size(); ++j) {
        uint32_t frame = (r.records[j] >> 16) & 0xFFF;
        while (token_index < r.tokens.size() && r.tokens[token_index].records_before <= j) ++token_index;
        bool ok = token_index < r.tokens.size() && r.tokens[token_index].frame == frame;
        check(ok, name + " record before its frame's token");
    }

    // each measured blob: moments of its own pixels
    for (const auto& m : r.measured) {
        Moments own = moments_of(m.pixels);
        check(own == m.moments, name + " moments match the pixels sent",
              "n " + std::to_string(m.moments.n) + " vs " + std::to_string(own.n));
    }
    if (!expect.blobs_exact) return;

    // every seam blob measured exactly once, with all its pixels
    for (const auto& f : frames) {
        auto expected = seam_blobs(f);
        auto got = measured_blobs(r, f.number & 0xFFF);
        size_t oversized_blobs = 0;
        for (const auto& b : expected) {
            if (b.size() > 1024 || options.oversized_stripe >= 0) {
                ++oversized_blobs;
                continue;
            }
            auto it = got.find(b);
            bool found = it != got.end();
            check(found, name + " seam blob measured once",
                  "frame " + std::to_string(f.number) + " blob of " + std::to_string(b.size()) + " at x " +
                      std::to_string(b.front().x) + " y " + std::to_string(b.front().y));
            if (found) got.erase(it);
        }
        check(got.empty(), name + " no extra or split blob", std::to_string(got.size()) + " extra");
    }
}

#ifdef SEAM_ESTIMATOR
// every seam blob gives exactly the record the model gives the whole blob
void run_model_case(const std::string& name, const std::vector<Frame>& frames, const Options& options,
                    uint32_t seed = 1) {
    if (!only.empty() && only != name) return;
    Result r = simulate(frames, options, seed);
    readout::EstimatorSettings settings = readout::default_estimator_settings();
    check(!r.timed_out, name + " completes");
    check(r.tokens.size() == frames.size(), name + " one token per frame");
    check(r.closest_records >= SORT_RECORD_SPACING, name + " records far enough apart for the event sort",
          std::to_string(r.closest_records) + " cycles");
    for (const auto& f : frames) {
        std::multiset<uint64_t> expected, got;
        for (const auto& b : seam_blobs(f)) {
            if (b.size() > 1024) continue;
            std::vector<readout::BlobPixel> pixels;
            for (const auto& p : b) pixels.push_back({uint16_t(p.x), uint16_t(p.y), uint16_t(p.i)});
            readout::BlobEstimate e = readout::estimate_blob(readout::moments_of(pixels), pixels, settings);
            expected.insert((uint64_t(e.x_q2) << 52) | (uint64_t(e.y_q2) << 40) | (uint64_t(e.intensity) << 28) |
                            (uint64_t(f.number & 0xFFF) << 16) | uint64_t(e.multiplicity));
        }
        for (uint64_t record : r.records)
            if (((record >> 16) & 0xFFF) == (f.number & 0xFFF)) got.insert(record);
        check(got == expected, name + " records equal the model's",
              "frame " + std::to_string(f.number) + ": " + std::to_string(got.size()) + " records, " +
                  std::to_string(expected.size()) + " expected");
    }
}
#endif

// =============================================================================
// Frames
// =============================================================================

Frame blank(uint32_t number, int first_row, int rows) {
    Frame f;
    f.number = number;
    for (int r = 0; r < rows; ++r) f.rows.push_back(first_row + r);
    return f;
}

void dot(Frame& f, int x, int y, int i = 50) {
    if (x >= 0 && x < 1024) f.fg[{y, x}] = i;
}

void box(Frame& f, int x0, int y0, int x1, int y1, int i = 40) {
    for (int y = y0; y <= y1; ++y)
        for (int x = x0; x <= x1; ++x) dot(f, x, y, i + ((x * 7 + y * 3) % 60));
}

Frame random_frame(uint32_t number, int first_row, int rows, int blobs, std::mt19937& random) {
    Frame f = blank(number, first_row, rows);
    for (int b = 0; b < blobs; ++b) {
        int x = random() % 1024, y = first_row + 1 + random() % (rows - 4);
        // bias half the blobs onto a seam
        if (b % 2 == 0) x = 128 * (1 + random() % 7) - 2 + random() % 4;
        int len = 1 + random() % 5;
        int dx = int(random() % 3) - 1, dy = int(random() % 2);
        for (int k = 0; k < len; ++k) {
            dot(f, x + k * dx, y + k * dy, 20 + random() % 900);
            if (random() % 2) dot(f, x + k * dx + 1, y + k * dy, 20 + random() % 900);
        }
    }
    return f;
}

#ifdef FLOOD_FRAMES
// full frame of model tracks, thresholded at the reset values
Frame flood(uint32_t number, uint64_t seed, double dose) {
    Frame f = blank(number, 0, 1024);
    study::Labeled labeled = study::correct_and_label(readout::flood_frame(seed, dose), 20, 20);
    for (const auto& blob : labeled.blobs)
        for (const auto& p : blob.pixels) f.fg[{int(p.y), int(p.x)}] = int(p.intensity);
    return f;
}
#endif

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc > 1 && argv[1][0] != '+') only = argv[1];
    Options plain;
#ifdef SEAM_ESTIMATOR
    {
        Frame a = blank(7, 100, 24);
        box(a, 250, 105, 260, 108);
        box(a, 509, 110, 514, 113);
        box(a, 120, 116, 260, 117);
        Options late = plain;
        late.walk_delay[2] = 3000;
        run_model_case("model_required_cases", {a}, late);
        std::mt19937 random(23);
        std::vector<Frame> frames;
        for (uint32_t n = 0; n < 3; ++n) frames.push_back(random_frame(200 + n, 100 + 40 * n, 40, 160, random));
        Options busy = plain;
        for (int s = 0; s < kStripes; ++s) busy.walk_delay[s] = (s * 53) % 300;
        run_model_case("model_dense_frames", frames, busy);
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
#endif

    // seam blob whose other half arrives late
    {
        Frame f = blank(7, 100, 24);
        box(f, 250, 105, 260, 108);
        Options late = plain;
        late.walk_delay[2] = 3000;
        run_case("seam_estimator_busy", {f}, late, {});
    }

    // across the left-right seam, stripes 3 and 4
    {
        Frame f = blank(8, 500, 20);
        box(f, 509, 503, 514, 506);
        dot(f, 511, 510);
        dot(f, 512, 511);
        run_case("seam_stripes_3_4", {f}, plain, {});
    }

    // one blob over three stripes
    {
        Frame f = blank(9, 0, 16);
        box(f, 120, 4, 260, 5);
        run_case("three_stripes", {f}, plain, {});
    }

    // U shapes joined only below: across a seam, and within a stripe with both arms on the edge
    {
        Frame f = blank(10, 200, 30);
        box(f, 125, 203, 127, 215);
        box(f, 131, 203, 133, 215);
        box(f, 125, 216, 133, 216);
        box(f, 383, 203, 383, 212);
        box(f, 380, 203, 380, 212);
        box(f, 380, 213, 383, 213);
        box(f, 384, 206, 385, 207);
        run_case("u_joined_below", {f}, plain, {});
    }

    // diagonal contact only, at rows r-1 and r+1 of the seam
    {
        Frame f = blank(11, 40, 20);
        dot(f, 127, 45);
        dot(f, 128, 46);
        dot(f, 255, 50);
        dot(f, 256, 49);
        dot(f, 639, 55);
        dot(f, 640, 57);
        run_case("diagonal_contact", {f}, plain, {});
    }

    // several frames, dense, recycled labels, walks delayed in turn
    {
        std::mt19937 random(17);
        std::vector<Frame> frames;
        for (uint32_t n = 0; n < 4; ++n) frames.push_back(random_frame(4094 + n, 300 + 40 * n, 40, 220, random));
        Options busy = plain;
        busy.lifo_labels = true;
        for (int s = 0; s < kStripes; ++s) busy.walk_delay[s] = (s * 37) % 200;
        run_case("dense_frames", frames, busy, {});
    }

    // a slot freed while a newer fragment of its label still shadows it, then
    // taken again by that label
    // Thirty seam blobs held open by late walks, Z and W keep 63 slots in use,
    // so the next free slot is A's under any reuse order. In stripe 0 one label
    // is taken by A, B, C and D in turn. B shadows A, A closes, C gets A's slot
    // while B is still open, and D's lookup must still end.
    {
        constexpr int r0 = 140;
        Frame f = blank(21, r0 - 20, 81);
        for (int i = 0; i < 30; ++i) {
            int row = r0 - 18 + 2 * (i / 4), seam = 4 + i % 4;
            dot(f, 128 * seam - 1, row);
            dot(f, 128 * seam, row);
        }
        dot(f, 256, r0 - 2);
        box(f, 0, r0 - 8, 39, r0 + 1);
        for (int k = 0; k < 4; ++k) dot(f, 127, r0 + 2 * k);
        Options reuse = plain;
        reuse.lifo_labels = true;
        reuse.walk_delay[0] = 500;
        reuse.walk_delay[2] = 1300;
        reuse.walk_delay[4] = 4500;
        reuse.walk_delay[6] = 4500;
        run_case("stale_shadow_reuse", {f}, reuse, {});
    }

    // an oversized fragment is counted and not measured
    {
        Frame f = blank(12, 10, 12);
        box(f, 600, 13, 700, 14);
        Options over = plain;
        over.oversized_stripe = 5;
        run_case("oversized_fragment", {f}, over, Expect{0, 1, true});
    }

    // One stripe's first FRAME_END is held until seven frames of one row have
    // started, so the tokens follow five or more frame starts. The other
    // stripes' messages of the later frames come far ahead of their frame
    // steps, so only the first frame carries a seam blob.
    {
        std::vector<Frame> frames;
        for (uint32_t n = 0; n < 7; ++n) {
            Frame f = blank(4093 + n, 20 + 4 * n, 1);
            if (n == 0) {
                dot(f, 128 * (1 + n % 7) - 1, 20 + 4 * n);
                dot(f, 128 * (1 + n % 7), 20 + 4 * n);
            }
            frames.push_back(f);
        }
        Options hold = plain;
        hold.end_hold_stripe = 3;
        hold.end_hold = 7 * (2 * kRowCycles + 10);
        run_case("frames_before_token", frames, hold, {});
    }

    // burst beyond the fragment FIFO: dropped messages are counted
    {
        Frame f = blank(13, 10, 16);
        box(f, 126, 12, 129, 13);
        Frame g = blank(14, 40, 16);
        box(g, 126, 42, 129, 43);
        Options burst = plain;
        burst.burst_stripe = 1;
        burst.burst_length = 40;
        run_case("fifo_overflow", {f, g}, burst, Expect{-1, 0, false});
    }

    // One stripe's FRAME_END of the first frame is held, so the ENDs of the
    // second frame's first blobs arrive before the first frame's step. The
    // blob on seam 0 has its stripe 1 walk delayed, so that half is looked up
    // only after the step. Every blob must be measured with its own frame.
    {
        Frame a = blank(40, 10, 12);
        box(a, 380, 12, 385, 13);
        Frame b = blank(41, 10, 24);
        box(b, 124, 11, 131, 12);
        box(b, 636, 11, 642, 12);
        dot(b, 895, 12);
        dot(b, 896, 12);
        Frame c = blank(42, 10, 16);
        box(c, 254, 12, 257, 14);
        Frame d = blank(43, 10, 16);
        box(d, 124, 13, 131, 14);
        Options late = plain;
        late.end_hold_stripe = 3;
        late.end_hold = 1500;
        late.walk_delay[1] = 2500;
        run_case("late_fragment_next_frame", {a, b, c, d}, late, {});
    }

    // A junk burst fills stripe 1's FIFO just before its FRAME_END. The frame
    // end must still close the frame, and the frames after it, whose rows lie
    // after the first frame's, are whole.
    {
        Frame a = blank(50, 10, 12);
        box(a, 380, 12, 385, 13);
        std::vector<Frame> frames{a};
        for (uint32_t n = 1; n < 5; ++n) {
            Frame f = blank(50 + n, 26 + 4 * n, 3);
            dot(f, 255, 26 + 4 * n);
            dot(f, 256, 27 + 4 * n);
            dot(f, 128 * n + 511, 27 + 4 * n);
            dot(f, 128 * n + 512, 27 + 4 * n);
            frames.push_back(f);
        }
        Options burst = plain;
        burst.burst_stripe = 1;
        burst.burst_length = 40;
        burst.burst_at_end = true;
        if (only.empty() || only == "frame_end_behind_burst") {
        Result r = simulate(frames, burst, 5);
        const std::string name = "frame_end_behind_burst";
        check(!r.timed_out, name + " completes");
        check(r.tokens.size() == frames.size(), name + " one token per frame", std::to_string(r.tokens.size()));
        for (size_t k = 0; k < r.tokens.size() && k < frames.size(); ++k)
            check(r.tokens[k].frame == frames[k].number, name + " token frame order");
        check(r.largest_used_count <= 64, name + " used counts within the 64 slots");
        for (size_t k = 1; k < frames.size(); ++k) {
            auto got = measured_blobs(r, frames[k].number);
            std::multiset<std::vector<Pixel>> expected;
            for (const auto& b : seam_blobs(frames[k])) expected.insert(b);
            check(got == expected, name + " later frame whole", std::to_string(frames[k].number));
            if (k + 1 < r.tokens.size()) check(r.tokens[k + 1].fragment_overflows == 0, name + " later frame no loss");
        }
        }
    }

    // a lost END: the frame is abandoned after the timeout and the next frame is whole
    {
        Frame f = blank(15, 10, 16);
        box(f, 126, 12, 129, 13);
        Frame g = blank(16, 10, 16);
        box(g, 254, 12, 257, 14);
        Options lost = plain;
        lost.suppress_end_stripe = 0;
        if (only.empty() || only == "lost_end") {
        Result r = simulate({f, g}, lost, 3);
        check(r.tokens.size() == 2, "lost_end two tokens");
        check(r.tokens.size() == 2 && r.tokens[0].fragment_overflows > 0, "lost_end counted");
        check(r.measured.size() == 1 && r.measured[0].frame == 16, "lost_end next frame measured");
        }
    }
    // Every stripe walks a 200-pixel blob at once, so the pixel FIFOs fill and
    // ENDs meet a full FIFO. The frames after it must be whole and loss-free,
    // with no pixel or lost flag left over from the burst.
    {
        Frame a = blank(60, 10, 8);
        for (int s = 0; s < kStripes; ++s) box(a, 128 * s, 11, 128 * s + 39, 15);
        std::vector<Frame> frames{a};
        for (uint32_t n = 1; n < 4; ++n) {
            Frame f = blank(60 + n, 20 + 4 * n, 4);
            box(f, 125, 21 + 4 * n, 130, 22 + 4 * n);
            box(f, 509, 21 + 4 * n, 514, 23 + 4 * n);
            for (int s = 2; s < kStripes; s += 2) box(f, 128 * s - 3, 21 + 4 * n, 128 * s + 1, 22 + 4 * n);
            frames.push_back(f);
        }
        if (only.empty() || only == "pixel_fifo_burst") {
        Result r = simulate(frames, plain, 6);
        const std::string name = "pixel_fifo_burst";
        check(!r.timed_out, name + " completes");
        check(r.tokens.size() == frames.size(), name + " one token per frame", std::to_string(r.tokens.size()));
        check(!r.tokens.empty() && r.tokens[0].fragment_overflows > 0, name + " burst losses counted");
        // Reading the burst's lost blobs twice over would hold the token about
        // 1,600 cycles into the next frame, freeing them at once about 840.
        long next_start = 40 + long(a.rows.size() + 1) * kRowCycles + 10;
        check(!r.tokens.empty() && r.tokens[0].cycle < next_start + 1200, name + " lost blobs freed unread",
              r.tokens.empty() ? "" : std::to_string(r.tokens[0].cycle - next_start));
        for (size_t k = 1; k < frames.size(); ++k) {
            auto got = measured_blobs(r, frames[k].number);
            std::multiset<std::vector<Pixel>> expected;
            for (const auto& b : seam_blobs(frames[k])) expected.insert(b);
            check(got == expected, name + " later frame whole", std::to_string(frames[k].number));
            if (k + 1 < r.tokens.size())
                check(r.tokens[k + 1].fragment_overflows == 0 && r.tokens[k + 1].pixel_overflows == 0,
                      name + " later frame no loss", std::to_string(frames[k + 1].number));
        }
        }
    }

    // stripe reset in the middle of a frame, the next frame starts right after it
    {
        Frame f = blank(17, 10, 30);
        box(f, 126, 12, 129, 30);
        box(f, 382, 14, 385, 16);
        Frame g = blank(18, 10, 16);
        box(g, 254, 12, 257, 14);
        box(g, 893, 11, 897, 13);
        Options reset = plain;
        reset.reset_before_last = true;
        if (only.empty() || only == "reset_mid_traffic") {
        Result r = simulate({f, g}, reset, 4);
        check(r.tokens.size() == 1 && r.tokens[0].frame == 18, "reset_mid_traffic one token, for the new frame");
        check(r.tokens.size() == 1 && r.tokens[0].fragment_overflows == 0, "reset_mid_traffic no loss after reset");
        // blobs of the old frame closed before the reset may have been measured
        auto got = measured_blobs(r, 18);
        std::multiset<std::vector<Pixel>> expected;
        for (const auto& b : seam_blobs(g)) expected.insert(b);
        check(got == expected, "reset_mid_traffic new frame's seam blobs measured once");
        }
    }

#ifdef FLOOD_FRAMES
    // seam load of full frames at and just below the rated dose, run only by name
    if (only == "seam_load") {
        for (double dose : {0.0180, 0.0191}) {
            std::vector<Frame> frames;
            for (uint32_t k = 0; k < 8; ++k) frames.push_back(flood(300 + k, 1 + k, dose));
            std::string saved = only;
            only.clear();
            run_case(dose < 0.0185 ? "seam_load_0180" : "seam_load_0191", frames, plain, {});
            only = saved;
        }
    }
#endif

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
