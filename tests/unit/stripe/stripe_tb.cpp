// =============================================================================
// stripe_tb.cpp : stripe channel testbench against a reference labeling
// =============================================================================

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <iterator>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vstripe_channel.h"
#include "Vstripe_channel___024root.h"
#include "verilated.h"
#ifdef TRACE
#include "verilated_vcd_c.h"
#endif

#ifndef STRIPE
#define STRIPE 3
#endif
#ifndef QUEUE_DEPTH
#define QUEUE_DEPTH 64
#endif

namespace {

constexpr int COLUMNS = 128;
constexpr int ROW_SPACING = 175;

// position of EXEC_MERGE_JOIN in the labeler's executor state list
constexpr int EXEC_MERGE_JOIN = 8;

// =============================================================================
// Stimulus
// =============================================================================

struct Row {
    int                          number = 0;
    std::array<int, COLUMNS>     raw{};
};

struct Frame {
    int              number = 0;
    std::vector<Row> rows;
    int              spacing = ROW_SPACING;  // cycles between row starts
    int              gap     = ROW_SPACING;  // cycles after frame_end
};

struct Settings {
    int                      threshold = 30;
    int                      hit_level = 40;  // signed 12 bits
    std::array<int, COLUMNS> offsets{};
    uint32_t                 stub_stall = 0;  // estimator ready withheld, of 256
    uint32_t                 stub_delay = 0;  // estimator cycles before each start
};

// =============================================================================
// Reference
// =============================================================================

struct Pixel {
    int x, y, intensity;
    bool operator<(const Pixel& o) const { return std::tie(x, y, intensity) < std::tie(o.x, o.y, o.intensity); }
    bool operator==(const Pixel& o) const { return x == o.x && y == o.y && intensity == o.intensity; }
};

struct Moments {
    uint64_t n = 0, x_min = 1023, x_max = 0, y_min = 1023, y_max = 0;
    uint64_t s_i = 0, s_ix = 0, s_iy = 0, s_ixx = 0, s_iyy = 0, s_ixy = 0;
    bool     oversized = false;
};

struct Blob {
    std::vector<Pixel> pixels;
    Moments            moments;
    bool               edge  = false;
    bool               lost  = false;  // oversized or taller than 512 rows
};

struct Reference {
    std::vector<Blob>                 blobs;
    std::vector<std::array<bool, 2>>  edge_rows;  // per row: column 0, column 127 foreground
    std::vector<int>                  row_numbers;
    std::map<std::pair<int, int>, int> blob_of;   // (row, column) to blob
};

int signed12(int value) {
    value &= 0xFFF;
    return value >= 0x800 ? value - 0x1000 : value;
}

// corrected intensity of each column, 0 for background
std::array<int, COLUMNS> correct_row(const Row& row, const Settings& settings) {
    std::array<int, COLUMNS> d{}, out{};
    int     level = signed12(settings.hit_level);
    int     n = 0;
    int64_t sum = 0;
    for (int c = 0; c < COLUMNS; ++c) {
        d[c] = row.raw[c] - settings.offsets[c];
        if (d[c] < level) {
            ++n;
            sum += d[c];
        }
    }
    int64_t common = 0;
    if (n > 0) {
        int64_t reciprocal = (65536 + n / 2) / n;
        common = (sum * reciprocal) >> 16;
    }
    int threshold = std::max(settings.threshold & 0xFFF, 1);
    for (int c = 0; c < COLUMNS; ++c) {
        int64_t corrected = d[c] - common;
        out[c] = corrected >= threshold ? int(std::min<int64_t>(corrected, 1023)) : 0;
    }
    return out;
}

Reference reference_frame(const Frame& frame, const Settings& settings) {
    Reference ref;
    size_t rows = frame.rows.size();
    std::vector<std::array<int, COLUMNS>> image(rows);
    for (size_t r = 0; r < rows; ++r) {
        image[r] = correct_row(frame.rows[r], settings);
        ref.edge_rows.push_back({image[r][0] != 0, image[r][COLUMNS - 1] != 0});
        ref.row_numbers.push_back(frame.rows[r].number);
    }

    // union-find over pixels
    std::vector<int> parent(rows * COLUMNS, -1);
    std::function<int(int)> find = [&](int a) {
        while (parent[a] != a) a = parent[a] = parent[parent[a]];
        return a;
    };
    auto join = [&](int a, int b) {
        a = find(a);
        b = find(b);
        if (a != b) parent[std::max(a, b)] = std::min(a, b);
    };
    for (size_t r = 0; r < rows; ++r)
        for (int c = 0; c < COLUMNS; ++c) {
            if (!image[r][c]) continue;
            int index = int(r * COLUMNS + c);
            parent[index] = index;
            if (c > 0 && image[r][c - 1]) join(index, index - 1);
            bool adjacent = r > 0 && frame.rows[r].number == frame.rows[r - 1].number + 1;
            if (!adjacent) continue;
            for (int dc = -1; dc <= 1; ++dc) {
                int nc = c + dc;
                if (nc < 0 || nc >= COLUMNS || !image[r - 1][nc]) continue;
                join(index, int((r - 1) * COLUMNS + nc));
            }
        }

    std::map<int, int> blob_index;
    for (size_t r = 0; r < rows; ++r)
        for (int c = 0; c < COLUMNS; ++c) {
            if (!image[r][c]) continue;
            int root = find(int(r * COLUMNS + c));
            auto it = blob_index.find(root);
            if (it == blob_index.end()) {
                it = blob_index.emplace(root, int(ref.blobs.size())).first;
                ref.blobs.emplace_back();
            }
            Blob& blob = ref.blobs[it->second];
            blob.pixels.push_back({STRIPE * COLUMNS + c, frame.rows[r].number, image[r][c]});
            if (c == 0 || c == COLUMNS - 1) blob.edge = true;
            ref.blob_of[{frame.rows[r].number, c}] = it->second;
        }

    for (auto& blob : ref.blobs) {
        Moments& m = blob.moments;
        for (const auto& p : blob.pixels) {
            uint64_t x = p.x, y = p.y, i = p.intensity;
            ++m.n;
            m.x_min = std::min(m.x_min, x);
            m.x_max = std::max(m.x_max, x);
            m.y_min = std::min(m.y_min, y);
            m.y_max = std::max(m.y_max, y);
            m.s_i += i;
            m.s_ix += i * x;
            m.s_iy += i * y;
            m.s_ixx += i * x * x;
            m.s_iyy += i * y * y;
            m.s_ixy += i * x * y;
        }
        m.oversized = m.n > 1024;
        blob.lost = m.oversized || m.y_max - m.y_min >= 512;
    }
    return ref;
}

uint64_t pixel_hash(const std::vector<Pixel>& pixels) {
    uint64_t hash = 0;
    for (const auto& p : pixels) {
        uint64_t key = ((uint64_t(p.x) * 1031 + uint64_t(p.y)) * 1031 + uint64_t(p.intensity)) & ((1ull << 30) - 1);
        hash += (key * 0x9E3779B1ull) & ((1ull << 39) - 1);
    }
    return hash & ((1ull << 39) - 1);
}

uint64_t expected_record(const Blob& blob, int frame) {
    uint64_t hash = pixel_hash(blob.pixels);
    return ((hash & 0xFFFFFF) << 40) | (uint64_t(blob.pixels.size()) << 28) | (uint64_t(frame & 0xFFF) << 16)
           | (hash >> 24);
}

// moment record as four 64-bit words, bits 251:0
std::array<uint64_t, 4> pack_moments(const Moments& m) {
    std::array<uint64_t, 4> words{};
    auto put = [&](int lsb, int width, uint64_t value) {
        for (int b = 0; b < width; ++b)
            if ((value >> b) & 1) words[(lsb + b) / 64] |= 1ull << ((lsb + b) % 64);
    };
    put(0, 11, m.n);
    put(11, 10, m.x_min);
    put(21, 10, m.x_max);
    put(31, 10, m.y_min);
    put(41, 10, m.y_max);
    put(51, 20, m.s_i);
    put(71, 30, m.s_ix);
    put(101, 30, m.s_iy);
    put(131, 40, m.s_ixx);
    put(171, 40, m.s_iyy);
    put(211, 40, m.s_ixy);
    put(251, 1, m.oversized);
    return words;
}

// =============================================================================
// Simulation
// =============================================================================

struct Message {
    uint64_t cycle;
    uint64_t word[2];  // up to 72 bits, low word first
};

struct Outputs {
    std::vector<Message> records, fragments, pixels;
};

// every output transfer with its cycle, for comparing two versions of the RTL
FILE* port_log = nullptr;

class Bench {
public:
    explicit Bench(uint64_t seed) {
        context_ = std::make_unique<VerilatedContext>();
        context_->randReset(2);
        context_->randSeed(int(seed & 0x7FFFFFFF));
        top_ = std::make_unique<Vstripe_channel>(context_.get());
#ifdef TRACE
        context_->traceEverOn(true);
        trace_ = std::make_unique<VerilatedVcdC>();
        top_->trace(trace_.get(), 99);
        trace_->open(TRACE);
#endif
        idle_inputs();
        top_->stripe_reset = 1;
        for (int i = 0; i < 8; ++i) tick();
        top_->stripe_reset = 0;
        tick();
    }

    void idle_inputs() {
        top_->frame_start = 0;
        top_->row_start = 0;
        top_->pixel_valid = 0;
        top_->frame_end = 0;
        top_->table_write = 0;
        top_->list_half = 0;
    }

    void apply_settings(const Settings& settings) {
        top_->threshold = settings.threshold & 0xFFF;
        top_->hit_level = settings.hit_level & 0xFFF;
        for (int i = 0; i < 6; ++i) top_->estimator_settings[i] = 0;
        top_->estimator_settings[0] = (settings.stub_stall & 0xFF) | (settings.stub_delay << 16);
        for (int c = 0; c < COLUMNS; ++c) write_offset(c, settings.offsets[c]);
    }

    // offsets go through the tables port, word c of the column
    void write_offset(int column, int value) {
        top_->table_write = 1;
        top_->table_stripe = STRIPE;
        top_->column_address = column;
        top_->table_data = value & 0x3FF;
        tick();
        top_->table_write = 0;
        tick();
    }

    // a write for another stripe must be ignored
    void write_foreign_offset(int column, int value) {
        top_->table_write = 1;
        top_->table_stripe = (STRIPE + 1) % 8;
        top_->column_address = column;
        top_->table_data = value & 0x3FF;
        tick();
        top_->table_write = 0;
    }

    void drive_frame(const Frame& frame) {
        top_->frame_start = 1;
        top_->frame_number = frame.number & 0xFFF;
        tick();
        top_->frame_start = 0;
        for (int i = 0; i < 4; ++i) tick();
        for (const Row& row : frame.rows) {
            top_->row_start = 1;
            top_->row_number = row.number;
            tick();
            top_->row_start = 0;
            for (int c = 0; c < COLUMNS; ++c) {
                top_->pixel_valid = 1;
                top_->column_address = c;
                top_->pixel_value = row.raw[c] & 0x3FF;
                tick();
            }
            top_->pixel_valid = 0;
            for (int i = COLUMNS + 1; i < frame.spacing; ++i) tick();
        }
        top_->frame_end = 1;
        tick();
        top_->frame_end = 0;
        for (int i = 1; i < frame.gap; ++i) tick();
    }

    void tick() {
        top_->stripe_clk = 0;
        top_->eval();
        top_->stripe_clk = 1;
        top_->eval();
        ++cycle_;
#ifdef TRACE
        trace_->dump(cycle_ * 10);
        if (cycle_ > 400000) trace_->flush();
#endif
        if (top_->record_valid) out_.records.push_back({cycle_, {top_->record_data, 0}});
        if (top_->fragment_valid)
            out_.fragments.push_back({cycle_, {uint64_t(top_->fragment_data[0]) | (uint64_t(top_->fragment_data[1]) << 32),
                                               uint64_t(top_->fragment_data[2])}});
        if (top_->seam_pixel_valid) out_.pixels.push_back({cycle_, {top_->seam_pixel_data, 0}});
        if (port_log) log_ports();
        auto* root = top_->rootp;
        int depth = root->stripe_channel__DOT__labeler__DOT__work_count;
        queue_peak_ = std::max(queue_peak_, depth);
        column_peak_ = std::max(column_peak_, int(root->stripe_channel__DOT__labeler__DOT__column_count));

        // a label step must find its column, the next one, and its previous runs
        if (root->stripe_channel__DOT__labeler__DOT__label_step) {
            bool column_missing = root->stripe_channel__DOT__labeler__DOT__column_wanted
                                  && root->stripe_channel__DOT__labeler__DOT__column_count == 0;
            if (column_missing || !root->stripe_channel__DOT__labeler__DOT__prefetch_ready) ++starved_;
        }

        // merge at its join, held back by the moment serializer
        if (root->stripe_channel__DOT__labeler__DOT__exec_state == EXEC_MERGE_JOIN
            && (root->stripe_channel__DOT__labeler__DOT__victim_walked
                || root->stripe_channel__DOT__labeler__DOT__victim_single)
            && root->stripe_channel__DOT__labeler__DOT__record_held) {
            ++join_waits_;
            if (!join_waiting_) {
                ++merges_waited_;
                if (root->stripe_channel__DOT__labeler__DOT__victim_walked) ++walked_merges_waited_;
            }
            join_waiting_ = true;
        } else {
            join_waiting_ = false;
        }
        if (root->stripe_channel__DOT__labeler__DOT__join_go) {
            ++joins_;
            join_counts_.push_back(root->stripe_channel__DOT__labeler__DOT__write_count);
            if (root->stripe_channel__DOT__labeler__DOT__exec_state != EXEC_MERGE_JOIN) ++joins_elsewhere_;
        }

        // executor cycles between a row's request and the one before it
        if (root->stripe_channel__DOT__labeler__DOT__exec_enable && !root->stripe_channel__DOT__labeler__DOT__exec_hold)
            ++free_cycles_;
        if (root->stripe_channel__DOT__labeler__DOT__request_take) {
            if (last_request_ && cycle_ - last_request_ == ROW_SPACING) window_min_ = std::min(window_min_, free_cycles_);
            last_request_ = cycle_;
            free_cycles_ = 0;
        }

        if (hook_ && hook_()) hook_ = nullptr;
    }

    // called after every cycle until it returns true
    void on_tick(std::function<bool()> hook) { hook_ = std::move(hook); }

    void log_ports() {
        if (top_->record_valid)
            std::fprintf(port_log, "%llu record %016llx\n", (unsigned long long)cycle_,
                         (unsigned long long)top_->record_data);
        if (top_->fragment_valid)
            std::fprintf(port_log, "%llu fragment %02x%08x%08x\n", (unsigned long long)cycle_,
                         top_->fragment_data[2] & 0xFF, top_->fragment_data[1], top_->fragment_data[0]);
        if (top_->seam_pixel_valid)
            std::fprintf(port_log, "%llu pixel %012llx\n", (unsigned long long)cycle_,
                         (unsigned long long)top_->seam_pixel_data);
    }

    int tokens() const {
        int count = 0;
        for (const auto& m : out_.records)
            if (((m.word[0] >> 28) & 0xFFF) == 0) ++count;
        return count;
    }

    bool run_until_tokens(int wanted, uint64_t limit) {
        for (uint64_t i = 0; i < limit && tokens() < wanted; ++i) tick();
        for (int i = 0; i < 4000; ++i) tick();
        return tokens() >= wanted;
    }

    void reset_pulse(int cycles) {
        top_->stripe_reset = 1;
        for (int i = 0; i < cycles; ++i) tick();
        top_->stripe_reset = 0;
    }

    Vstripe_channel& top() { return *top_; }
    Outputs&         outputs() { return out_; }
    uint64_t         cycle() const { return cycle_; }
    int              queue_peak() const { return queue_peak_; }
    int              column_peak() const { return column_peak_; }
    int              starved() const { return starved_; }
    uint64_t         window_min() const { return window_min_; }
    int              join_waits() const { return join_waits_; }
    int              merges_waited() const { return merges_waited_; }
    int              walked_merges_waited() const { return walked_merges_waited_; }
    int              joins() const { return joins_; }
    int              joins_elsewhere() const { return joins_elsewhere_; }
    // ring write count at each merge join
    const std::vector<int>& join_counts() const { return join_counts_; }

private:
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vstripe_channel>  top_;
#ifdef TRACE
    std::unique_ptr<VerilatedVcdC>    trace_;
public:
    ~Bench() { trace_->close(); }
private:
#endif
    Outputs                           out_;
    uint64_t                          cycle_ = 0;
    int                               queue_peak_ = 0;
    int                               column_peak_ = 0;
    int                               starved_ = 0;
    uint64_t                          free_cycles_ = 0, last_request_ = 0, window_min_ = ~0ull;
    int                               join_waits_ = 0, merges_waited_ = 0, walked_merges_waited_ = 0;
    int                               joins_ = 0, joins_elsewhere_ = 0;
    bool                              join_waiting_ = false;
    std::vector<int>                  join_counts_;
    std::function<bool()>             hook_;
};

// =============================================================================
// Checks
// =============================================================================

struct Expect {
    int label_overflows = 0;  // -1: any count above zero, -2: not checked
    int ring_overflows  = 0;
    int queue_overflows = 0;
    bool exact          = true;  // records and fragments compared with the reference
    // blobs named by one pixel (row, column): closed as overwritten with no
    // record, or walked through a broken list up to their pixel count with
    // one record that the estimator flags
    std::vector<std::pair<int, int>> lost, broken;
};

struct FrameOutput {
    std::vector<uint64_t> records;
    uint64_t              token = 0;
    bool                  has_token = false;
    std::vector<Message>  fragments;  // up to and including FRAME_END
};

std::vector<FrameOutput> split_frames(const Outputs& out) {
    std::vector<FrameOutput> frames(1);
    for (const auto& m : out.records) {
        if (((m.word[0] >> 28) & 0xFFF) == 0) {
            frames.back().token = m.word[0];
            frames.back().has_token = true;
            frames.emplace_back();
        } else {
            frames.back().records.push_back(m.word[0]);
        }
    }
    size_t index = 0;
    for (const auto& m : out.fragments) {
        if (index >= frames.size()) frames.resize(index + 1);
        frames[index].fragments.push_back(m);
        if (((m.word[1] >> 4) & 0xF) == 5) ++index;
    }
    return frames;
}

int message_type(const Message& m) { return int((m.word[1] >> 4) & 0xF); }
uint64_t bits72(const Message& m, int lsb, int width) {
    uint64_t value = 0;
    for (int b = 0; b < width; ++b) {
        int bit = lsb + b;
        uint64_t v = bit < 64 ? (m.word[0] >> bit) & 1 : (m.word[1] >> (bit - 64)) & 1;
        value |= v << b;
    }
    return value;
}

class Checker {
public:
    int failures = 0;
    std::string name;

    void fail(const char* format, const std::string& detail = "") {
        if (failures < 8) std::printf("  %s: %s %s\n", name.c_str(), format, detail.c_str());
        ++failures;
    }

    // compares the outputs of consecutive frames with their references
    void check(const std::vector<Frame>& frames, const std::vector<Settings>& settings,
               const std::vector<Expect>& expects, const Outputs& out) {
        auto split = split_frames(out);
        // pixel lists by fragment id, in the order their ENDs arrived
        std::map<uint64_t, std::vector<Pixel>> open_lists;
        std::map<uint64_t, std::vector<std::vector<Pixel>>> closed_lists;
        for (const auto& m : out.pixels) {
            int type = int(m.word[0] >> 45);
            uint64_t id = (m.word[0] >> 32) & 0x1FFF;
            if (type == 1) {
                open_lists[id].push_back({int((m.word[0] >> 20) & 0x3FF), int((m.word[0] >> 10) & 0x3FF),
                                          int(m.word[0] & 0x3FF)});
            } else if (type == 2) {
                closed_lists[id].push_back(open_lists[id]);
                open_lists.erase(id);
            } else {
                fail("pixel port: unknown message type");
            }
        }
        for (const auto& [id, list] : open_lists)
            if (!list.empty()) fail("pixel port: pixels without END");
        std::map<uint64_t, size_t> next_list;

        for (size_t f = 0; f < frames.size(); ++f) {
            const Frame& frame = frames[f];
            Reference ref = reference_frame(frame, settings[f]);
            const Expect& expect = expects[f];
            std::string tag = "frame " + std::to_string(frame.number);
            if (f >= split.size() || !split[f].has_token) {
                fail("no frame-end token", tag);
                continue;
            }
            const FrameOutput& got = split[f];

            // token
            uint64_t token = got.token;
            int label_overflows = int(token >> 52), ring_overflows = int((token >> 40) & 0xFFF);
            int queue_overflows = int((token >> 8) & 0xFF), oversized = int(token & 0xFF);
            if (int((token >> 16) & 0xFFF) != (frame.number & 0xFFF))
                fail("token frame number", tag + " got " + std::to_string((token >> 16) & 0xFFF));
            if (getenv("TB_VERBOSE"))
                std::printf("    token %s: labels %d ring %d queue %d oversized %d, %zu records\n", tag.c_str(),
                            int(token >> 52), int((token >> 40) & 0xFFF), int((token >> 8) & 0xFF),
                            int(token & 0xFF), got.records.size());
            auto count_ok = [](int want, int have) { return want == -2 || (want < 0 ? have > 0 : want == have); };
            if (!count_ok(expect.label_overflows, label_overflows))
                fail("label overflows", tag + " got " + std::to_string(label_overflows));
            if (!count_ok(expect.ring_overflows, ring_overflows))
                fail("pixel ring overflows", tag + " got " + std::to_string(ring_overflows));
            if (!count_ok(expect.queue_overflows, queue_overflows))
                fail("work queue overflows", tag + " got " + std::to_string(queue_overflows));

            auto named_blobs = [&](const std::vector<std::pair<int, int>>& pixels) {
                std::set<int> blobs;
                for (const auto& pixel : pixels) {
                    auto it = ref.blob_of.find(pixel);
                    if (it == ref.blob_of.end()) fail("no reference blob at a named pixel", tag);
                    else blobs.insert(it->second);
                }
                return blobs;
            };
            std::set<int> ring_lost = named_blobs(expect.lost), ring_broken = named_blobs(expect.broken);

            int want_oversized = 0;
            std::vector<uint64_t> want_records;
            std::vector<int> edge_blobs;
            for (size_t b = 0; b < ref.blobs.size(); ++b) {
                const Blob& blob = ref.blobs[b];
                if (blob.edge) edge_blobs.push_back(int(b));
                else if (blob.lost) ++want_oversized;
                else if (!ring_lost.count(int(b)) && !ring_broken.count(int(b)))
                    want_records.push_back(expected_record(blob, frame.number));
            }
            if (expect.exact && oversized != want_oversized)
                fail("oversized count", tag + " got " + std::to_string(oversized) + " want " + std::to_string(want_oversized));

            // a walk cut short is measured without its lost pixels
            std::vector<uint64_t> have_records;
            std::vector<int> flagged_counts, broken_counts;
            for (int b : ring_broken) broken_counts.push_back(int(ref.blobs[b].pixels.size()));
            for (uint64_t r : got.records) {
                bool flagged = (r >> 15) & 1;
                if (flagged) flagged_counts.push_back(int((r >> 28) & 0xFFF));
                if (!flagged || ring_broken.empty()) have_records.push_back(r);
            }
            std::sort(flagged_counts.begin(), flagged_counts.end());
            std::sort(broken_counts.begin(), broken_counts.end());
            if (expect.exact && flagged_counts != broken_counts)
                fail("estimator saw moments that differ from the walked pixels", tag);
            if (expect.exact) {
                std::sort(want_records.begin(), want_records.end());
                std::sort(have_records.begin(), have_records.end());
                if (want_records != have_records) {
                    fail("records differ", tag + " got " + std::to_string(have_records.size()) + " want " +
                                               std::to_string(want_records.size()));
                    std::vector<uint64_t> only_want, only_have;
                    std::set_difference(want_records.begin(), want_records.end(), have_records.begin(),
                                        have_records.end(), std::back_inserter(only_want));
                    std::set_difference(have_records.begin(), have_records.end(), want_records.begin(),
                                        want_records.end(), std::back_inserter(only_have));
                    for (uint64_t r : only_want) std::printf("    missing record: %d pixels frame %d word %016llx\n", int((r >> 28) & 0xFFF), int((r >> 16) & 0xFFF), (unsigned long long)r);
                    for (uint64_t r : only_have) std::printf("    extra record: %d pixels frame %d word %016llx\n", int((r >> 28) & 0xFFF), int((r >> 16) & 0xFFF), (unsigned long long)r);
                    for (const auto& blob : ref.blobs)
                        if (!blob.edge && !blob.lost && std::count(only_want.begin(), only_want.end(),
                                                                   expected_record(blob, frame.number))) {
                            std::printf("    blob:");
                            for (const auto& p : blob.pixels) std::printf(" %d,%d,%d", p.x, p.y, p.intensity);
                            std::printf("\n");
                        }
                }
            }

            // fragment port
            std::map<uint64_t, uint64_t> parent;
            std::function<uint64_t(uint64_t)> root = [&](uint64_t id) {
                while (parent.count(id) && parent[id] != id) id = parent[id];
                return id;
            };
            std::vector<std::pair<uint64_t, std::array<int, 3>>> edge_names;  // id, row, side
            size_t edge_row = 0;
            std::vector<std::pair<uint64_t, std::array<uint64_t, 4>>> completes;
            const auto& msgs = got.fragments;
            bool frame_end_seen = false;
            for (size_t i = 0; i < msgs.size(); ++i) {
                int type = message_type(msgs[i]);
                if (type == 1) {
                    int row = int(bits72(msgs[i], 58, 10));
                    bool left = bits72(msgs[i], 57, 1), right = bits72(msgs[i], 43, 1);
                    if (edge_row >= ref.row_numbers.size() || row != ref.row_numbers[edge_row]) {
                        fail("EDGE row out of order", tag + " row " + std::to_string(row));
                    } else if (expect.exact && (left != ref.edge_rows[edge_row][0] || right != ref.edge_rows[edge_row][1])) {
                        fail("EDGE valid bits", tag + " row " + std::to_string(row));
                    }
                    if (left) edge_names.push_back({bits72(msgs[i], 44, 13), {row, 0, 0}});
                    if (right) edge_names.push_back({bits72(msgs[i], 30, 13), {row, COLUMNS - 1, 0}});
                    ++edge_row;
                } else if (type == 2) {
                    uint64_t victim = bits72(msgs[i], 55, 13), survivor = bits72(msgs[i], 42, 13);
                    parent[root(victim)] = root(survivor);
                    if (root(victim) != root(survivor)) fail("MERGE cycle", tag);
                } else if (type == 3) {
                    uint64_t id = bits72(msgs[i], 55, 13);
                    std::array<uint64_t, 4> words{};
                    for (int beat = 0; beat < 4; ++beat) {
                        if (i + 1 + beat >= msgs.size() || message_type(msgs[i + 1 + beat]) != 4) {
                            fail("COMPLETE without four MOMENT beats", tag);
                            break;
                        }
                        words[beat] = msgs[i + 1 + beat].word[0];
                    }
                    i += 4;
                    completes.push_back({id, words});
                } else if (type == 5) {
                    if (int(bits72(msgs[i], 56, 12)) != (frame.number & 0xFFF)) fail("FRAME_END frame number", tag);
                    if (i + 1 != msgs.size()) fail("messages after FRAME_END", tag);
                    frame_end_seen = true;
                } else {
                    fail("fragment port: unexpected message", tag);
                }
            }
            if (!frame_end_seen) fail("no FRAME_END", tag);
            if (edge_row != ref.row_numbers.size()) fail("EDGE count", tag);
            if (!expect.exact) {
                for (const auto& c : completes) ++next_list[c.first];
                continue;
            }

            // each COMPLETE with its pixel list against an edge blob
            std::set<int> matched;
            std::map<int, uint64_t> id_of_blob;
            for (const auto& [id, words] : completes) {
                size_t& used = next_list[id];
                if (used >= closed_lists[id].size()) {
                    fail("COMPLETE without a pixel list", tag);
                    break;
                }
                std::vector<Pixel> pixels = closed_lists[id][used++];
                std::sort(pixels.begin(), pixels.end());
                int found = -1;
                for (int b : edge_blobs) {
                    if (matched.count(b)) continue;
                    const Blob& blob = ref.blobs[b];
                    auto want = pack_moments(blob.moments);
                    if (blob.lost) {
                        // only the flag and the box of an oversized record are defined
                        uint64_t box = ((1ull << 40) - 1) << 11;
                        if (((words[3] >> 59) & 1) && pixels.empty() && (want[0] & box) == (words[0] & box)) {
                            found = b;
                            break;
                        }
                        continue;
                    }
                    if (want != words) continue;
                    std::vector<Pixel> expected_pixels = blob.pixels;
                    std::sort(expected_pixels.begin(), expected_pixels.end());
                    if (expected_pixels == pixels) { found = b; break; }
                }
                if (found < 0) fail("fragment matches no reference blob", tag);
                else {
                    matched.insert(found);
                    id_of_blob[found] = id;
                }
            }
            if (matched.size() != edge_blobs.size())
                fail("fragments missing", tag + " got " + std::to_string(matched.size()) + " want " +
                                           std::to_string(edge_blobs.size()));
            for (const auto& [id, where] : edge_names) {
                int column = where[1];
                auto it = ref.blob_of.find({where[0], column});
                if (it == ref.blob_of.end()) continue;
                auto blob = id_of_blob.find(it->second);
                if (blob == id_of_blob.end()) continue;
                if (root(id) != blob->second) fail("EDGE id does not resolve to its fragment", tag);
            }
        }
    }
};

// =============================================================================
// Frame builders
// =============================================================================

struct Canvas {
    std::vector<std::vector<int>> signal;  // [row][column] added to the background
    explicit Canvas(int rows) : signal(rows, std::vector<int>(COLUMNS, 0)) {}
    void set(int r, int c, int value) {
        if (r >= 0 && r < int(signal.size()) && c >= 0 && c < COLUMNS) signal[r][c] = value;
    }
};

Frame build_frame(int number, int first_row, const Canvas& canvas, const Settings& settings, std::mt19937& rng,
                  int noise = 4, int pedestal = 0) {
    Frame frame;
    frame.number = number;
    std::uniform_int_distribution<int> jitter(-noise, noise), drift(-10, 20);
    for (size_t r = 0; r < canvas.signal.size(); ++r) {
        Row row;
        row.number = first_row + int(r);
        int level = drift(rng);
        for (int c = 0; c < COLUMNS; ++c) {
            int value = settings.offsets[c] + pedestal + level + jitter(rng) + canvas.signal[r][c];
            row.raw[c] = std::clamp(value, 4, 1019);
        }
        frame.rows.push_back(row);
    }
    return frame;
}

void draw_cluster(Canvas& canvas, int r, int c, std::mt19937& rng) {
    std::uniform_int_distribution<int> kind(0, 99), level(60, 700), step(-1, 1);
    int k = kind(rng);
    auto put = [&](int dr, int dc) { canvas.set(r + dr, c + dc, level(rng)); };
    put(0, 0);
    if (k < 30) return;
    if (k < 45) { put(0, 1); return; }
    if (k < 60) { put(1, 0); return; }
    if (k < 80) { put(0, 1); put(1, 0); put(1, 1); return; }
    if (k < 90) { put(1, 1); put(1, 0); return; }
    int rr = 0, cc = 0;
    for (int i = 0; i < 3 + k % 8; ++i) {
        rr += std::max(0, step(rng));
        cc += step(rng);
        put(rr, cc);
    }
}

Settings default_settings(std::mt19937& rng) {
    Settings s;
    std::uniform_int_distribution<int> offset(20, 300);
    for (auto& o : s.offsets) o = offset(rng);
    return s;
}

// =============================================================================
// Tests
// =============================================================================

struct Result {
    int passed = 0, failed = 0;
};

bool run_frames(const std::string& name, Bench& bench, const std::vector<Frame>& frames,
                const std::vector<Settings>& settings, const std::vector<Expect>& expects, Result& result,
                size_t skip_records = 0, bool join_wait = false,
                const std::function<void(Checker&)>& extra = nullptr) {
    (void)skip_records;
    uint64_t limit = 0;
    for (const auto& f : frames) limit += f.rows.size() * 200 + 4000;
    bool drained = bench.run_until_tokens(int(frames.size()), limit * 4);
    Checker checker;
    checker.name = name;
    if (!drained) checker.fail("frames did not finish");
    if (bench.column_peak() >= 16) checker.fail("column queue full");
    if (bench.starved() != 0) checker.fail("label step without its column or previous runs");
    checker.check(frames, settings, expects, bench.outputs());
    if (extra) extra(checker);
    if (join_wait) {
        if (bench.joins() == 0 || bench.joins_elsewhere() != 0) checker.fail("join state not where the bench expects it");
        if (bench.join_waits() == 0) checker.fail("no merge waited at its join");
        std::printf("  join: %d merges, %d waited (%d after a member walk), %d wait cycles\n", bench.joins(),
                    bench.merges_waited(), bench.walked_merges_waited(), bench.join_waits());
    }
    bool ok = checker.failures == 0;
    std::printf("%-44s %s (%zu frames, %zu records, %zu fragment messages, queue peak %d, window %d)\n",
                name.c_str(), ok ? "pass" : "FAIL", frames.size(), bench.outputs().records.size(),
                bench.outputs().fragments.size(), bench.queue_peak(),
                bench.window_min() == ~0ull ? -1 : int(bench.window_min()));
    (ok ? result.passed : result.failed)++;
    return ok;
}

// frames with one drawing function each, driven back to back
void test_canvases(const std::string& name, uint64_t seed, int rows, int count,
                   const std::function<void(Canvas&, int, std::mt19937&)>& draw, Result& result,
                   int first_row = 0, int spacing = ROW_SPACING) {
    std::mt19937 rng{uint32_t(seed)};
    Bench bench(seed);
    Settings settings = default_settings(rng);
    bench.apply_settings(settings);
    std::vector<Frame> frames;
    for (int f = 0; f < count; ++f) {
        Canvas canvas(rows);
        draw(canvas, f, rng);
        Frame frame = build_frame(100 + f, first_row, canvas, settings, rng);
        frame.spacing = spacing;
        frames.push_back(frame);
        bench.drive_frame(frame);
    }
    run_frames(name, bench, frames, std::vector<Settings>(frames.size(), settings),
               std::vector<Expect>(frames.size()), result);
}

void draw_shape(Canvas& canvas, const std::vector<std::string>& art, int r0, int c0, int value = 400) {
    for (size_t r = 0; r < art.size(); ++r)
        for (size_t c = 0; c < art[r].size(); ++c)
            if (art[r][c] == '#') canvas.set(r0 + int(r), c0 + int(c), value + int((r * 7 + c * 13) % 200));
}

const std::vector<std::string> U_SHAPE = {
    "#.....#", "#.....#", "#.....#", "#.....#", "#######"};
const std::vector<std::string> SPIRAL = {
    "###########", "#.........#", "#.#######.#", "#.#.....#.#", "#.#.###.#.#", "#.#.#.#.#.#",
    "#.#.#...#.#", "#.#.#####.#", "#.#.......#", "#.#########", "#..........", "###########"};
const std::vector<std::string> COMB_UP = {
    "#.#.#.#.#.#.#.#.#", "#.#.#.#.#.#.#.#.#", "#.#.#.#.#.#.#.#.#", "#################"};
const std::vector<std::string> COMB_DOWN = {
    "#################", "#.#.#.#.#.#.#.#.#", "#.#.#.#.#.#.#.#.#"};
const std::vector<std::string> DIAGONALS = {
    "#.....#", ".#...#.", "..#.#..", "...#...", "..#.#..", ".#...#.", "#.....#"};
const std::vector<std::string> CHECKER = {
    "#.#.#.#", ".#.#.#.", "#.#.#.#", ".#.#.#.", "#.#.#.#"};
const std::vector<std::string> W_SHAPE = {
    "#...#...#", "#...#...#", ".#.#.#.#.", "..#...#.."};
const std::vector<std::string> RING = {
    "..###..", ".#...#.", "#.....#", "#.....#", ".#...#.", "..###.."};

// Twenty single-pixel blobs in each of the rows, so the work queue backs up
// behind the frame. Blobs of adjacent rows are three columns apart.
Canvas busy_canvas(int rows, const std::vector<int>& lit) {
    Canvas canvas(rows);
    for (int r : lit)
        for (int i = 0; i < 20; ++i) canvas.set(r, 3 + 6 * i + (r % 4 == 2 ? 1 : 0) + (r % 2) * 3, 200 + 10 * (i % 10));
    return canvas;
}

// Every record between two tokens carries the frame number of the later
// token. A frame named in blobs, whose blobs are single pixels, gives each
// of them a record or a loss.
void check_frame_numbers(Checker& checker, const std::vector<Frame>& frames, const Outputs& out,
                         const std::map<size_t, int>& blobs) {
    auto split = split_frames(out);
    for (size_t f = 0; f < frames.size() && f < split.size(); ++f) {
        std::string tag = "frame " + std::to_string(frames[f].number);
        for (uint64_t r : split[f].records)
            if (int((r >> 16) & 0xFFF) != (frames[f].number & 0xFFF)) {
                checker.fail("record with another frame's number before the token", tag + " record frame " +
                                                                                      std::to_string((r >> 16) & 0xFFF));
                break;
            }
        auto it = blobs.find(f);
        if (it == blobs.end() || !split[f].has_token) continue;
        uint64_t token = split[f].token;
        int labels = int(token >> 52), ring = int((token >> 40) & 0xFFF), queue = int((token >> 8) & 0xFF);
        int oversized = int(token & 0xFF);
        int accounted = int(split[f].records.size()) + labels + ring + queue + oversized;
        if (getenv("TB_VERBOSE"))
            std::printf("    %s: %zu records, labels %d, ring %d, queue %d, oversized %d\n", tag.c_str(),
                        split[f].records.size(), labels, ring, queue, oversized);
        if (accounted != it->second)
            checker.fail("blobs neither recorded nor counted", tag + " accounted " + std::to_string(accounted) +
                                                                 " of " + std::to_string(it->second));
    }
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (const char* path = std::getenv("STRIPE_PORT_LOG")) port_log = std::fopen(path, "w");
    Result result;
    std::set<std::string> only;
    for (int i = 1; i < argc; ++i)
        if (argv[i][0] != '+') only.insert(argv[i]);
    auto want = [&](const char* name) { return only.empty() || only.count(name) > 0; };

    // -- shapes that need many merges
    if (want("shapes"))
        test_canvases("shapes: U, spiral, combs, diagonals, W, ring", 11, 64, 3,
                      [](Canvas& c, int f, std::mt19937&) {
                          int shift = f * 3;
                          draw_shape(c, U_SHAPE, 2, 5 + shift);
                          draw_shape(c, SPIRAL, 10, 20 + shift);
                          draw_shape(c, COMB_UP, 2, 40 + shift);
                          draw_shape(c, COMB_DOWN, 30, 40 + shift);
                          draw_shape(c, DIAGONALS, 40, 5 + shift);
                          draw_shape(c, CHECKER, 50, 20 + shift);
                          draw_shape(c, W_SHAPE, 40, 70 + shift);
                          draw_shape(c, RING, 50, 90 + shift);
                          draw_shape(c, SPIRAL, 26, 100 - shift);
                      },
                      result);

    // -- blobs at the stripe edges
    if (want("edges"))
        test_canvases("edges: fragments, full-width line, edge merges", 12, 48, 2,
                      [](Canvas& c, int f, std::mt19937&) {
                          draw_shape(c, U_SHAPE, 3, 0);
                          draw_shape(c, U_SHAPE, 3, 121);
                          for (int x = 0; x < COLUMNS; ++x) c.set(12 + f, x, 300);
                          draw_shape(c, W_SHAPE, 20, 0);
                          draw_shape(c, W_SHAPE, 20, 119);
                          draw_shape(c, {"#", "#", "#", "#", "#"}, 30, 0);
                          draw_shape(c, {"#", ".", "#"}, 30, 127);
                          draw_shape(c, {".#", "#."}, 40, 126);
                          draw_shape(c, {"#.", ".#"}, 40, 0);
                      },
                      result);

    // -- the queued merge: a backlog of single pixels delays MERGE(B, A) past
    //    the labeling of the next row, in both orientations
    if (want("queued_merge")) {
        for (int mirror = 0; mirror < 2; ++mirror) {
            std::string name = mirror ? "queued merge, mirror (A into B)" : "queued merge (B into A)";
            test_canvases(name, 13 + mirror, 40, 2,
                          [mirror](Canvas& c, int f, std::mt19937&) {
                              for (int rep = 0; rep < 3; ++rep) {
                                  int r = 5 + rep * 11 + f;
                                  for (int x = 40; x < COLUMNS - 1; x += 3) c.set(r - 3, x, 200);
                                  auto span = [&](int row, int a, int b) {
                                      for (int x = a; x <= b; ++x) c.set(row, mirror ? 32 - x : x, 350);
                                  };
                                  span(r - 1, 10, 11);
                                  span(r - 1, 13, 20);
                                  span(r, 11, 13);
                                  span(r, 18, 20);
                                  for (int k = 1; k <= 4; ++k) span(r + k, 19, 19);
                              }
                          },
                          result);
        }
    }

    // -- a second merge of a pair already joined, and a victim of two labels
    //    whose member list is walked
    if (want("members"))
        test_canvases("members: repeated merge, two-label victim", 21, 40, 2,
                      [](Canvas& c, int f, std::mt19937&) {
                          for (int x = 40; x < COLUMNS - 1; x += 3) c.set(5 + f, x, 200);
                          for (int r = 3; r <= 6; ++r) c.set(r + f, 10, 300), c.set(r + f, 30, 300);
                          for (int r = 7; r <= 9; ++r) c.set(r + f, 9, 300), c.set(r + f, 31, 300);
                          for (int x = 11; x <= 29; ++x) c.set(7 + f, x, 300);
                          for (int x = 8; x <= 32; ++x) c.set(8 + f, x, 300);
                          for (int r = 12; r <= 20; ++r) c.set(r, 62, 300);
                          for (int r = 12; r <= 14; ++r) c.set(r, 80, 300), c.set(r, 84, 300);
                          c.set(15, 81, 300);
                          c.set(15, 83, 300);
                          for (int r = 16; r <= 18; ++r) c.set(r, 82, 300);
                          for (int x = 62; x <= 82; ++x) c.set(19, x, 300);
                      },
                      result);

    // -- a victim B with its member C merged into A while the blob's last
    //    rows carry only C. A backlog of single pixels holds MERGE(C, B) and
    //    MERGE(B, A) past the pass below those rows, so the blob is closed by
    //    COMPLETION(C), which reaches A only through the parent that the
    //    member walk wrote into C. The third victim has three labels.
    if (want("walked_members"))
        test_canvases("walked members: blob closed by a member label", 23, 48, 2,
                      [](Canvas& c, int f, std::mt19937&) {
                          for (int rep = 0; rep < 3; ++rep) {
                              int r = 6 + rep * 14 + f;
                              int tail = rep == 1 ? 2 : 1;
                              for (int x = 46; x < COLUMNS - 1; x += 3) c.set(r - 5, x, 200);
                              for (int x = 46; x < COLUMNS - 1; x += 2) c.set(r - 3, x, 200);

                              // A, B and the victim's members in row r-1
                              c.set(r - 1, 10, 350);
                              c.set(r - 1, 20, 350);
                              for (int x = 30; x <= 32; ++x) c.set(r - 1, x, 350);
                              if (rep == 2) c.set(r - 1, 25, 350);

                              // row r: members merged into B, the last one continued
                              c.set(r, 10, 350);
                              for (int x = 19; x <= 30; ++x) c.set(r, x, 350);
                              for (int x = 33; x <= 35; ++x) c.set(r, x, 350);

                              // row r+1: MERGE(B, A), then the member's tail alone
                              for (int x = 10; x <= 20; ++x) c.set(r + 1, x, 350);
                              c.set(r + 1, 34, 350);
                              for (int k = 1; k <= tail; ++k) c.set(r + 1 + k, 35, 350);
                          }
                      },
                      result);

    // -- a merge queued right behind a fragment's COMPLETION, so its join
    //    waits while the MOMENT beats are sent. Only a victim of one label
    //    waits, because the member walk of a larger victim ends a cycle after
    //    the last beat.
    if (want("merge_wait")) {
        std::mt19937 rng(22);
        Bench bench(22);
        Settings settings = default_settings(rng);
        bench.apply_settings(settings);
        std::vector<Frame> frames;
        for (int f = 0; f < 8; ++f) {
            Canvas c(24);
            int b = 7;
            int labels = f < 6 ? 1 : f - 4;
            int prongs = 22 + f;
            int join = b + 10;

            // survivor of two labels, victim of one to three
            for (int r = b - 5; r <= b - 4; ++r) c.set(r, 18, 300), c.set(r, 21, 300);
            for (int x = 18; x <= 21; ++x) c.set(b - 3, x, 300);
            for (int r = b - 5; r <= b - 4; ++r)
                for (int x = 32 - 4 * (labels > 1); x <= 32 + 4 * (labels > 2); x += 4) c.set(r, x, 300);
            for (int x = 32 - 4 * (labels > 1); x <= 32 + 4 * (labels > 2); ++x) c.set(b - 3, x, 300);
            for (int r = b - 2; r < join; ++r) c.set(r, 21, 300), c.set(r, 32, 300);

            // comb whose merges hold the queue back, kept open past the join
            for (int r = b + 1; r <= b + 2; ++r)
                for (int j = 0; j < prongs; ++j) c.set(r, 124 - 2 * j, 200);
            for (int x = 124 - 2 * (prongs - 1); x <= 124; ++x) c.set(b + 3, x, 200);
            for (int r = b + 4; r <= join + 1; ++r) c.set(r, 100, 200);

            // two fragments, the second completed just ahead of the merge
            for (int r = b + 1; r <= b + 2; ++r) c.set(r, 126, 300), c.set(r, 127, 300);
            for (int r = b + 3; r < join - 1; ++r) c.set(r, r - b - 3, 300);

            // the merge
            for (int x = 21; x <= 32; ++x) c.set(join, x, 300);

            Frame frame = build_frame(100 + f, 0, c, settings, rng);
            frames.push_back(frame);
            bench.drive_frame(frame);
        }
        run_frames("merge wait: join held by the MOMENT beats", bench, frames,
                   std::vector<Settings>(frames.size(), settings), std::vector<Expect>(frames.size()), result, 0,
                   true);
    }

    // -- a merge held behind 59 others until the ring has wrapped onto the
    //    survivor's oldest pixel and the victim's newest. Both entries then
    //    hold two neighbouring pixels of a later run, so a join would close a
    //    loop in that run's list. The comb and the pair are lost to the ring,
    //    the later run and the next frame are measured as usual. The comb's
    //    merges and completions take 120 queue entries, so the case is run
    //    with the 128-entry queue only.
    if (want("late_join")) {
        std::mt19937 rng(24);
        Bench bench(24);
        Settings settings = default_settings(rng);
        bench.apply_settings(settings);

        // ring writes from 0: comb 0 to 59, A 60, B 61, row 2 up to 183
        Canvas canvas(40);
        for (int x = 2; x <= 120; x += 2) canvas.set(1, x, 300);
        canvas.set(1, 122, 300);
        canvas.set(1, 124, 300);
        for (int x = 2; x <= 120; ++x) canvas.set(2, x, 300);
        for (int x = 122; x <= 124; ++x) canvas.set(2, x, 300);

        // one blob of 882 pixels, writes 184 to 1065
        for (int r = 4; r <= 10; ++r)
            for (int x = 1; x <= 126; ++x) canvas.set(r, x, 300);

        // writes 1066 to 1105, entries 42 to 81, A's at column 48
        for (int x = 30; x <= 69; ++x) canvas.set(12, x, 300);

        std::vector<Frame> frames;
        frames.push_back(build_frame(900, 0, canvas, settings, rng));
        Canvas next(30);
        draw_shape(next, U_SHAPE, 4, 20);
        draw_shape(next, RING, 12, 60);
        frames.push_back(build_frame(901, 0, next, settings, rng));
        for (auto& frame : frames) bench.drive_frame(frame);

        std::vector<Expect> expects(2);
        expects[0].ring_overflows = 2;
        expects[0].lost = {{1, 2}, {1, 122}};
        // the pair's merge, the 60th, must reach its join after writes 1084 and 1085
        run_frames("late join: survivor and victim entries rewritten", bench, frames,
                   std::vector<Settings>(frames.size(), settings), expects, result, 0, false, [&](Checker& checker) {
                       const auto& counts = bench.join_counts();
                       if (counts.size() < 60 || counts[59] < 1086)
                           checker.fail("the pair's join came before the ring wrapped onto its entries");
                   });
    }

    // -- a link that closes a loop in a measured blob's list, written into
    //    the ring before the walk; the walk stops after the blob's 40 pixels
    if (want("broken_link")) {
        std::mt19937 rng(25);
        Bench bench(25);
        Settings settings = default_settings(rng);
        bench.apply_settings(settings);
        Canvas canvas(12);
        for (int r = 3; r <= 4; ++r)
            for (int x = 20; x <= 39; ++x) canvas.set(r, x, 300);
        draw_shape(canvas, RING, 4, 70);
        std::vector<Frame> frames;
        frames.push_back(build_frame(910, 0, canvas, settings, rng));
        Canvas next(12);
        draw_shape(next, U_SHAPE, 2, 40);
        frames.push_back(build_frame(911, 0, next, settings, rng));

        // writes 0 to 19 in row 3, so entry 10 is pointed back to entry 11
        auto* root = bench.top().rootp;
        bench.on_tick([root] {
            if (root->stripe_channel__DOT__labeler__DOT__write_count < 40) return false;
            auto& entry = root->stripe_channel__DOT__labeler__DOT__ring_ram__DOT__memory[10];
            entry = (entry & ((1ull << 26) - 1)) | (11ull << 26);
            return true;
        });
        for (auto& frame : frames) bench.drive_frame(frame);

        std::vector<Expect> expects(2);
        expects[0].ring_overflows = 1;
        expects[0].broken = {{3, 20}};
        run_frames("broken link: walk ends at the blob's pixel count", bench, frames,
                   std::vector<Settings>(frames.size(), settings), expects, result);
    }

    // -- random sparse frames with short, non-adjacent and empty frames
    if (want("random")) {
        std::mt19937 rng(14);
        Bench bench(14);
        Settings settings = default_settings(rng);
        settings.stub_stall = 40;
        bench.apply_settings(settings);
        std::vector<Frame> frames;
        for (int f = 0; f < 8; ++f) {
            int rows = f == 3 ? 0 : 20 + int(rng() % 60);
            Canvas canvas(rows);
            for (int k = 0; k < rows * 2; ++k) draw_cluster(canvas, int(rng() % std::max(rows, 1)), int(rng() % COLUMNS), rng);
            Frame frame = build_frame(200 + f, f == 4 ? 990 : int(rng() % 400), canvas, settings, rng, 8);
            if (f == 5 && frame.rows.size() > 10) {
                frame.rows.erase(frame.rows.begin() + 5, frame.rows.begin() + 7);  // rows 5 and 6 missing
            }
            frames.push_back(frame);
            bench.drive_frame(frame);
        }
        run_frames("random sparse, short, skipped-row and empty frames", bench, frames,
                   std::vector<Settings>(frames.size(), settings), std::vector<Expect>(frames.size()), result);
    }

    // -- correction: threshold 0, a negative hit level with a low pedestal,
    //    a hit level that takes every pixel, and a threshold above the range
    if (want("correction")) {
        std::mt19937 rng(15);
        Bench bench(15);
        std::vector<Frame> frames;
        std::vector<Settings> all;
        const std::array<int, 4> thresholds = {0, 6, 60, 2000};
        const std::array<int, 4> hit_levels = {40, -30 & 0xFFF, 2047, 0x800};
        const std::array<int, 4> pedestals  = {0, -60, 0, 0};
        const std::array<int, 4> noises     = {0, 4, 4, 60};
        for (int f = 0; f < 4; ++f) {
            Settings settings;
            std::uniform_int_distribution<int> offset(100, 300);
            for (auto& o : settings.offsets) o = offset(rng);
            settings.threshold = thresholds[f];
            settings.hit_level = hit_levels[f];
            bench.apply_settings(settings);
            bench.write_foreign_offset(5, 1000);
            Canvas canvas(30);
            for (int k = 0; k < 80; ++k) draw_cluster(canvas, int(rng() % 30), int(rng() % COLUMNS), rng);
            Frame frame = build_frame(300 + f, 100, canvas, settings, rng, noises[f], pedestals[f]);
            frames.push_back(frame);
            all.push_back(settings);
            bench.drive_frame(frame);
            bench.run_until_tokens(f + 1, 200000);
        }
        run_frames("correction: thresholds, hit levels, pedestals", bench, frames, all,
                   std::vector<Expect>(frames.size()), result);
    }

    // -- oversized and tall blobs, measured and at the edge
    if (want("oversized")) {
        std::mt19937 rng(16);
        Bench bench(16);
        Settings settings = default_settings(rng);
        bench.apply_settings(settings);
        std::vector<Frame> frames;
        Canvas big(60);
        for (int r = 5; r < 45; ++r)
            for (int c = 20; c < 50; ++c) big.set(r, c, 300);   // 1200 pixels
        for (int r = 5; r < 45; ++r)
            for (int c = 0; c < 27; ++c) big.set(r, c + 101, 300);  // 1080 pixels at the edge
        frames.push_back(build_frame(400, 0, big, settings, rng));
        Canvas tall(600);
        for (int r = 10; r < 590; ++r) tall.set(r, 64, 300);
        for (int r = 10; r < 300; ++r) tall.set(r, 90, 300);
        frames.push_back(build_frame(401, 0, tall, settings, rng));
        for (auto& f : frames) bench.drive_frame(f);
        run_frames("oversized, tall, oversized fragment", bench, frames,
                   std::vector<Settings>(frames.size(), settings), std::vector<Expect>(frames.size()), result);
    }

    // -- dense frames at twice the rated dose, full height
    if (want("dose")) {
        std::mt19937 rng(17);
        Bench bench(17);
        Settings settings = default_settings(rng);
        settings.stub_stall = 20;
        bench.apply_settings(settings);
        std::vector<Frame> frames;
        for (int f = 0; f < 2; ++f) {
            Canvas canvas(1024);
            for (int k = 0; k < 5000; ++k) draw_cluster(canvas, int(rng() % 1024), int(rng() % COLUMNS), rng);
            frames.push_back(build_frame(500 + f, 0, canvas, settings, rng));
            bench.drive_frame(frames.back());
        }
        run_frames("dose: two full frames at twice the rated dose", bench, frames,
                   std::vector<Settings>(frames.size(), settings), std::vector<Expect>(frames.size()), result);
    }

    // -- a stalled estimator: ring and label overflows, then recovery
    if (want("overflow")) {
        std::mt19937 rng(18);
        Bench bench(18);
        Settings settings = default_settings(rng);
        settings.stub_delay = 3000;
        bench.apply_settings(settings);
        std::vector<Frame> frames;
        Canvas heavy(400);
        for (int k = 0; k < 1600; ++k) draw_cluster(heavy, int(rng() % 400), int(rng() % COLUMNS), rng);
        frames.push_back(build_frame(600, 0, heavy, settings, rng));
        bench.drive_frame(frames.back());
        bench.run_until_tokens(1, 50000000);
        settings.stub_delay = 0;
        bench.apply_settings(settings);
        Canvas light(40);
        for (int k = 0; k < 60; ++k) draw_cluster(light, int(rng() % 40), int(rng() % COLUMNS), rng);
        frames.push_back(build_frame(601, 0, light, settings, rng));
        bench.drive_frame(frames.back());
        std::vector<Expect> expects(2);
        expects[0].exact = false;
        expects[0].ring_overflows = -1;
        run_frames("overflow: stalled estimator, then recovery", bench, frames,
                   std::vector<Settings>(frames.size(), settings), expects, result);
    }

    // -- noise at threshold 1: the work queue overflows, open blobs are swept
    //    at the frame end, and the next frame is exact
    if (want("flood")) {
        std::mt19937 rng(20);
        Bench bench(20);
        Settings settings = default_settings(rng);
        std::vector<Frame> frames;
        std::vector<Settings> all;
        Settings noisy = settings;
        noisy.threshold = 1;
        bench.apply_settings(noisy);
        Canvas empty(300);
        frames.push_back(build_frame(800, 0, empty, noisy, rng, 40));
        all.push_back(noisy);
        bench.drive_frame(frames.back());
        bench.run_until_tokens(1, 50000000);
        bench.apply_settings(settings);
        for (int f = 0; f < 2; ++f) {
            Canvas light(60);
            for (int k = 0; k < 120; ++k) draw_cluster(light, int(rng() % 60), int(rng() % COLUMNS), rng);
            frames.push_back(build_frame(801 + f, 0, light, settings, rng));
            all.push_back(settings);
            bench.drive_frame(frames.back());
        }
        std::vector<Expect> expects(3);
        expects[0].exact = false;
        expects[0].queue_overflows = -1;
        expects[0].label_overflows = -2;
        expects[0].ring_overflows = -2;
        run_frames("flood: queue overflow, sweep, recovery", bench, frames, all, expects, result);
    }

    // -- a busy frame, its completions still queued while short frames pass
    //    through the labeler: every record keeps its own frame's number and
    //    leaves before its frame's token, and every blob is a record or a loss
    if (want("late_completions")) {
        std::mt19937 rng(21);
        Bench bench(21);
        Settings settings = default_settings(rng);
        bench.apply_settings(settings);
        std::vector<Frame> frames;
        frames.push_back(build_frame(1200, 0, busy_canvas(7, {0, 2, 4, 6}), settings, rng));
        for (int f = 1; f <= 8; ++f) {
            frames.push_back(build_frame(1200 + f, 0, Canvas(f % 3 == 0 ? 2 : 1), settings, rng));
        }
        for (const auto& frame : frames) bench.drive_frame(frame);
        std::vector<Expect> expects(frames.size());
        expects[0].exact = false;
        expects[0].label_overflows = -2;
        expects[0].ring_overflows = -2;
        expects[0].queue_overflows = -2;
        run_frames("late completions, short frames behind", bench, frames,
                   std::vector<Settings>(frames.size(), settings), expects, result, 0, false,
                   [&](Checker& checker) { check_frame_numbers(checker, frames, bench.outputs(), {{0, 80}}); });
    }

    // -- a busy frame cut in a row, then frames dropped with no rows: the
    //    dropped frames carry no records
    if (want("dropped_after_partial")) {
        std::mt19937 rng(22);
        Bench bench(22);
        Settings settings = default_settings(rng);
        bench.apply_settings(settings);
        std::vector<Frame> frames;
        Frame partial = build_frame(1300, 0, busy_canvas(9, {0, 1, 2, 3, 4, 5, 6, 7}), settings, rng);
        frames.push_back(partial);
        bench.top().frame_start = 1;
        bench.top().frame_number = partial.number;
        bench.tick();
        bench.top().frame_start = 0;
        for (int i = 0; i < 4; ++i) bench.tick();
        for (size_t r = 0; r < partial.rows.size(); ++r) {
            bench.top().row_start = 1;
            bench.top().row_number = partial.rows[r].number;
            bench.tick();
            bench.top().row_start = 0;
            int columns = r + 1 == partial.rows.size() ? 60 : COLUMNS;
            for (int c = 0; c < columns; ++c) {
                bench.top().pixel_valid = 1;
                bench.top().column_address = c;
                bench.top().pixel_value = partial.rows[r].raw[c] & 0x3FF;
                bench.tick();
            }
            bench.top().pixel_valid = 0;
            for (int i = columns + 1; i < ROW_SPACING; ++i) bench.tick();
        }
        bench.top().frame_end = 1;
        bench.tick();
        bench.top().frame_end = 0;
        for (int i = 1; i < partial.gap; ++i) bench.tick();
        for (int f = 1; f <= 8; ++f) {
            Frame dropped;
            dropped.number = 1300 + f;
            dropped.gap = 2 * ROW_SPACING;
            frames.push_back(dropped);
            bench.drive_frame(dropped);
        }
        std::vector<Expect> expects(frames.size());
        expects[0].exact = false;
        expects[0].label_overflows = -2;
        expects[0].ring_overflows = -2;
        expects[0].queue_overflows = -2;
        // a row cut short is not labeled
        frames[0].rows.pop_back();
        run_frames("dropped frames after a partial one", bench, frames,
                   std::vector<Settings>(frames.size(), settings), expects, result, 0, false,
                   [&](Checker& checker) { check_frame_numbers(checker, frames, bench.outputs(), {{0, 160}}); });
    }

    // -- losses of short frames while a busy frame's token waits on a slow
    //    estimator: each frame's token counts its own losses
    if (want("late_losses")) {
        std::mt19937 rng(23);
        Bench bench(23);
        Settings settings = default_settings(rng);
        settings.stub_delay = 40;
        bench.apply_settings(settings);
        std::vector<Frame> frames;
        std::map<size_t, int> blobs;
        frames.push_back(build_frame(1400, 0, busy_canvas(7, {0, 1, 2, 3, 4, 5, 6}), settings, rng));
        blobs[0] = 140;
        for (int f = 1; f <= 8; ++f) {
            frames.push_back(build_frame(1400 + f, 0, busy_canvas(2, {0}), settings, rng));
            blobs[f] = 20;
        }
        for (const auto& frame : frames) bench.drive_frame(frame);
        std::vector<Expect> expects(frames.size());
        for (auto& expect : expects) {
            expect.exact = false;
            expect.label_overflows = -2;
            expect.ring_overflows = -2;
            expect.queue_overflows = -2;
        }
        run_frames("losses of short frames behind a busy one", bench, frames,
                   std::vector<Settings>(frames.size(), settings), expects, result, 0, false,
                   [&](Checker& checker) { check_frame_numbers(checker, frames, bench.outputs(), blobs); });
    }

    // -- frames ended at once after their last row, each followed by a
    //    frame with no rows while that row is still in the common mode
    if (want("quick_drop")) {
        std::mt19937 rng(24);
        Bench bench(24);
        Settings settings = default_settings(rng);
        bench.apply_settings(settings);
        std::vector<Frame> frames;
        for (int f = 0; f < 4; ++f) {
            Frame lit = build_frame(1500 + 2 * f, 0, busy_canvas(1, {0}), settings, rng);
            lit.spacing = COLUMNS + 1;
            lit.gap = 2;
            frames.push_back(lit);
            bench.drive_frame(lit);
            Frame dropped;
            dropped.number = 1501 + 2 * f;
            dropped.gap = 2 * ROW_SPACING;
            frames.push_back(dropped);
            bench.drive_frame(dropped);
        }
        std::vector<Expect> expects(frames.size());
        std::map<size_t, int> blobs;
        for (size_t f = 0; f < frames.size(); f += 2) {
            expects[f].exact = false;
            expects[f].ring_overflows = -2;
            blobs[f] = 20;
        }
        run_frames("frames dropped behind a row's common mode", bench, frames,
                   std::vector<Settings>(frames.size(), settings), expects, result, 0, false,
                   [&](Checker& checker) { check_frame_numbers(checker, frames, bench.outputs(), blobs); });
    }

    // -- reset in mid-frame, then traffic from the first cycle after it
    if (want("reset")) {
        std::mt19937 rng(19);
        Bench bench(19);
        Settings settings = default_settings(rng);
        bench.apply_settings(settings);
        Canvas canvas(30);
        for (int k = 0; k < 50; ++k) draw_cluster(canvas, int(rng() % 30), int(rng() % COLUMNS), rng);
        Frame cut = build_frame(700, 0, canvas, settings, rng);
        cut.rows.resize(12);
        bench.top().frame_start = 1;
        bench.tick();
        bench.top().frame_start = 0;
        for (size_t r = 0; r < cut.rows.size(); ++r) {
            bench.top().row_start = 1;
            bench.top().row_number = cut.rows[r].number;
            bench.tick();
            bench.top().row_start = 0;
            for (int c = 0; c < COLUMNS; ++c) {
                bench.top().pixel_valid = 1;
                bench.top().column_address = c;
                bench.top().pixel_value = cut.rows[r].raw[c];
                bench.tick();
                if (r == 11 && c == 60) break;
            }
            bench.top().pixel_valid = 0;
            for (int i = 0; i < 40; ++i) bench.tick();
        }
        bench.reset_pulse(3);
        bench.outputs() = Outputs{};
        bench.write_offset(0, settings.offsets[0]);

        // rows and a frame end that belong to no frame are ignored
        for (int r = 0; r < 3; ++r) {
            bench.top().row_start = 1;
            bench.top().row_number = 40 + r;
            bench.tick();
            bench.top().row_start = 0;
            for (int c = 0; c < COLUMNS; ++c) {
                bench.top().pixel_valid = 1;
                bench.top().column_address = c;
                bench.top().pixel_value = 900;
                bench.tick();
            }
            bench.top().pixel_valid = 0;
            for (int i = 0; i < 50; ++i) bench.tick();
        }
        bench.top().frame_end = 1;
        bench.tick();
        bench.top().frame_end = 0;
        for (int i = 0; i < 400; ++i) bench.tick();
        Frame after = build_frame(701, 0, canvas, settings, rng);
        bench.drive_frame(after);
        run_frames("reset in mid-frame, stray rows, offset write", bench, {after}, {settings}, {Expect{}}, result);
    }

    if (port_log) std::fclose(port_log);
    std::printf("%d passed, %d failed\n", result.passed, result.failed);
    return result.failed == 0 ? 0 : 1;
}
