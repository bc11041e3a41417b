// =============================================================================
// harness.cpp : top-level testbench, case runner and model comparison
// =============================================================================
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iterator>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "bench.hpp"
#include "case_file.hpp"
#include "event.hpp"
#include "field_update.hpp"
#include "pipeline.hpp"
#include "random.hpp"
#include "verilated.h"

using namespace bench;
using readout::Bytes;

#ifndef TB_FRACTION_LINES
#define TB_FRACTION_LINES 32
#endif

namespace {

// =============================================================================
// Register map
// =============================================================================

constexpr uint32_t REG_ID                  = 0x0000;
constexpr uint32_t REG_VARIANT             = 0x0008;
constexpr uint32_t REG_CONTROL             = 0x0010;
constexpr uint32_t REG_STATUS              = 0x0014;
constexpr uint32_t REG_FRAME_COUNT         = 0x0018;
constexpr uint32_t REG_LOCAL_IP            = 0x0028;
constexpr uint32_t REG_HOST_IP             = 0x002C;
constexpr uint32_t REG_HOST_MAC_LOW        = 0x0030;
constexpr uint32_t REG_HOST_MAC_HIGH       = 0x0034;
constexpr uint32_t REG_HOST_PORT           = 0x0038;
constexpr uint32_t REG_THRESHOLD           = 0x0040;
constexpr uint32_t REG_HIT_LEVEL           = 0x0044;
constexpr uint32_t REG_ESTIMATOR           = 0x0048;
constexpr uint32_t REG_LANE_DELAY          = 0x0080;
constexpr uint32_t REG_LANE_INVERT         = 0x00C0;
constexpr uint32_t REG_OFFSET_ADDRESS      = 0x0100;
constexpr uint32_t REG_OFFSET_DATA         = 0x0104;
constexpr uint32_t REG_OFFSET_STATUS       = 0x0108;
constexpr uint32_t REG_HOT_PIXEL_ADDRESS   = 0x0110;
constexpr uint32_t REG_HOT_PIXEL_DATA      = 0x0114;
constexpr uint32_t REG_HOT_PIXEL_STATUS    = 0x0118;
constexpr uint32_t REG_LOSS_TOTALS         = 0x0200;
constexpr uint32_t REG_FRAMES_PER_FRACTION = 0x0400;
constexpr uint32_t REG_VARIANT_STATUS      = 0x0404;
constexpr uint32_t REG_SCAN                = 0x0818;

// register reset values; configure() writes only the settings that differ
readout::PipelineSettings reset_settings() {
    readout::PipelineSettings settings = readout::default_pipeline_settings();
    settings.estimator = readout::default_estimator_settings();
    return settings;
}

constexpr uint32_t CONTROL_ACQUIRE      = 1u << 0;
constexpr uint32_t CONTROL_STRIPE_RESET = 1u << 1;
constexpr uint32_t CONTROL_LEFT_RESET   = 1u << 2;
constexpr uint32_t CONTROL_RIGHT_RESET  = 1u << 3;

constexpr uint32_t STATUS_STRIPE_IN_RESET = 1u << 4;
constexpr uint64_t SYS_CLOCK_PERIOD       = 8 * NS;
constexpr double   STRIPE_CLOCK_PERIOD    = 1e6 / 90.0;  // ps

// whole stripe_clk cycles between two stripe_clk edges
int64_t stripe_cycles(int64_t duration) { return std::llround(double(duration) / STRIPE_CLOCK_PERIOD); }

// marker word 6 of a frame that the sort could not hold
constexpr uint64_t MARKER_NOT_HELD = 1u << 2;

// =============================================================================
// Words taken by the variant core
// =============================================================================

struct TappedWord {
    uint64_t data     = 0;
    bool     clearing = false;
    int      epoch    = 0;
    uint64_t time     = 0;
};

std::vector<TappedWord> tapped;

// A planted fault corrupts one reference value, so each check is seen to fail.
std::string planted = std::getenv("TB_PLANT") ? std::getenv("TB_PLANT") : "";
bool plant(const char* name) {
    static std::set<std::string> used;
    if (planted != name || used.count(name)) return false;
    used.insert(name);
    return true;
}
int                      sys_epoch = 0;
std::vector<uint64_t>    sys_reset_times;
std::vector<std::pair<int, int>> offset_writes;

struct HotPixelArrival {
    uint32_t address = 0;
    uint32_t data    = 0;
    uint64_t time    = 0;
};

// table write in the register file, released = sys_clk cycles since
// stripe_in_reset fell (0 in reset, 1 in the first cycle after)
struct TableRequest {
    bool     hot_pixel = false;
    int      released  = 0;
    bool     accepted  = false;
    uint64_t time      = 0;
};

std::vector<HotPixelArrival> hot_pixel_arrivals;
std::vector<HotPixelArrival> hot_pixel_issues;     // list words and commits issued by the table hold
std::vector<uint64_t>        stripe_reset_rises;   // end of the stripe reset's first cycle
std::vector<TableRequest>    table_requests;
std::vector<uint64_t>        stripe_releases;
std::vector<uint64_t>        frame_starts;

// markers written by the event sort, {frame number, time of word 8}
std::vector<std::pair<uint32_t, uint64_t>> sorted_markers;
uint32_t                                    sorted_number = 0;
Simulation*              current = nullptr;

// =============================================================================
// Case file
// =============================================================================

struct Directive {
    int                      frame  = 0;   // index of the case frame it precedes or sits in
    bool                     inside = false;
    int                      line   = 0;
    std::vector<std::string> words;
};

struct CaseSpec {
    std::string            name;
    readout::Case          model;
    std::vector<Directive> directives;
};

std::vector<std::string> split(const std::string& line) {
    std::istringstream stream(line.substr(0, line.find('#')));
    std::vector<std::string> words;
    std::string word;
    while (stream >> word) words.push_back(word);
    return words;
}

CaseSpec load_case(const std::string& path) {
    CaseSpec spec;
    spec.name = path.substr(path.find_last_of('/') + 1);
    std::ifstream input(path);
    if (!input) throw std::runtime_error("cannot open " + path);

    std::ostringstream model_text;
    std::string line;
    int number = 0, frames = 0;
    bool inside = false;
    while (std::getline(input, line)) {
        ++number;
        auto words = split(line);
        if (!words.empty() && words[0] == "bench") {
            Directive directive;
            directive.frame  = inside ? frames - 1 : frames;
            directive.inside = inside;
            directive.line   = number;
            directive.words.assign(words.begin() + 1, words.end());
            if (directive.words.empty()) throw std::runtime_error(spec.name + ":" + std::to_string(number) + ": empty bench line");
            spec.directives.push_back(directive);
            model_text << "#\n";
            continue;
        }
        if (!words.empty() && words[0] == "frame") {
            inside = true;
            ++frames;
        }
        if (!words.empty() && words[0] == "end") inside = false;
        model_text << line << "\n";
    }
    std::istringstream model_input(model_text.str());
    spec.model = readout::parse_case(model_input, path);
    return spec;
}

long number_of(const Directive& directive, size_t index) {
    if (index >= directive.words.size())
        throw std::runtime_error("line " + std::to_string(directive.line) + ": missing value");
    return std::stol(directive.words[index], nullptr, 0);
}

// =============================================================================
// Frames as sent
// =============================================================================

struct SentFrame {
    readout::SensorFrame      frame;
    readout::PipelineSettings settings;
    bool                      filler      = false;
    bool                      closed      = false;
    bool                      uncertain   = false;
    unsigned                  losses      = 0;      // LOSS_RING, LOSS_FRAGMENT allowed
    bool                      skipped     = false;
    uint64_t                  sync_time   = 0;
    uint64_t                  sync_slot   = 0;
    int                       scan_strobes = 0;
    int                       stripe_epoch = 0;
    uint64_t                  start_time   = 0;
    bool                      hold_by_timing = false;
};

constexpr unsigned LOSS_RING     = 1;
constexpr unsigned LOSS_FRAGMENT = 2;

struct TappedFrame;

// LOCAL_IP values written in turn, every byte different
constexpr uint32_t LOCAL_IP_OTHER = 0x0AFE5A3C;  // 10.254.90.60

// =============================================================================
// Bench run
// =============================================================================

class Run {
public:
    Run(const CaseSpec& spec, Simulation& sim) : spec_(spec), sim_(sim) {}

    void execute();
    void compare();
    bool requires_first_access() const { return require_first_access_; }

private:
    // host side
    readout::RegisterCommand command(uint8_t op, uint32_t address, uint32_t data);
    void     write(uint32_t address, uint32_t data, uint8_t status = readout::STATUS_DONE);
    uint32_t read(uint32_t address);
    void     configure(const readout::PipelineSettings& settings);
    void     arp_check();

    // sensor side
    readout::SensorRow filler_row(uint16_t number) const;
    RowSlot            filler(uint64_t index);
    void               queue_frame(const readout::CaseFrame& frame, int case_index);
    void               wait_sent();
    void               close_frames();
    void               queue_background_frame(int rows);
    void               queue_row(int frame, const readout::SensorRow& row);
    void               directive(const Directive& directive);
    void               row_started(uint64_t index, int side);
    void               sync_in_row(const Directive& directive);
    void               replay_check();
    void               scan_strobes(const Directive& directive);
    void               final_checks();
    uint64_t           side_position() const;
    void               number_frame(SentFrame& frame);
    void               acquire_check(const std::vector<uint32_t>& started);
    void               hold_check(size_t sent, bool not_held, const std::string& name);
    void               after_sync(const Directive& directive);
    void               local_ip_writes(long count);
    void               scan_probe(uint64_t time);
    bool               scan_matches(const SentFrame& frame, uint16_t scan, std::string& expected) const;
    void               timestamp_check(const SentFrame& frame, const readout::FrameMarker& marker, uint64_t arrival,
                                       const std::string& name);
    void               frame_number_check(const std::vector<TappedFrame>& frames);
    void               lookup_lag(const std::vector<TappedFrame>& frames);

    // hot-pixel list
    void               hot_pixel_writes(int frame, bool inside);
    void               hot_pixel_write(const readout::HotPixelWrite& write);
    void               hot_pixel_in_reset(const readout::HotPixelWrite& write);
    void               hot_pixel_after_release(const readout::HotPixelWrite& write);
    bool               hot_pixel_accepted(const readout::HotPixelWrite& write, size_t arrivals_before);
    void               hot_pixel_reset_around(const readout::HotPixelWrite& write, int cycle);
    void               place_commit();
    void               continue_open_frame(int rows);
    int                live_half(bool& pending) const;
    void               hot_pixel_address(uint32_t address);
    void               stripe_domain_reset_taken();
    void               hot_pixel_tables();
    void               hot_pixel_final_check();
    readout::FrameResult expected_result(size_t sent, const readout::SensorFrame& input);

    // event image
    using SentMarker = std::pair<uint64_t, readout::MarkerWords>;
    void                    event_boot();
    std::vector<SentMarker> markers_sent(uint64_t since) const;
    void                    compare_events(const std::vector<TappedFrame>& frames);

    // frames that may lose blobs to timing losses
    void loss_check(unsigned allowed, const std::string& name, const std::vector<readout::ElectronRecord>& records,
                         const readout::FrameResult& result, const readout::MarkerWords& marker);

    const CaseSpec& spec_;
    Simulation&     sim_;
    uint32_t        session_  = 0x5E550001;
    uint32_t        sequence_ = 0;

    std::vector<SentFrame>    sent_;
    int                       open_frame_  = -1;
    int                       next_row_    = 0;
    uint32_t                  frame_count_ = 0;
    uint64_t                  last_queued_ = 0;
    readout::PipelineSettings hardware_ = reset_settings();
    uint32_t                  control_ = CONTROL_ACQUIRE;
    long                      first_fraction_ = -1;
    bool                      scan_each_frame_ = false;
    int                       scan_strobes_    = 0;
    int                       scan_lines_      = 0;
    std::map<uint64_t, int>   sync_slots_;   // row time of a frame sync, sent frame index
    std::multimap<std::pair<int, int>, Directive> row_directives_;  // {case frame, row}
    std::map<int, int>        case_to_sent_;
    int                       frames_per_fraction_ = readout::DEFAULT_FRAMES_PER_FRACTION;
    int                       stripe_epoch_ = 0;
    uint32_t                  fraction_register_ = 0;
    int                       filler_rows_ = 1024;
    bool                      require_multiple_ = false;
    uint64_t                  stop_slot_ = 0;
    std::vector<SensorSide*>  pending_stop_;
    bool                      require_held_ = false;
    int                       required_fractions_ = 0;
    bool                      require_first_access_ = false;
    uint64_t                  last_fraction_time_ = NEVER;
    int                       swaps_held_ = 0;
    uint32_t                  scratch_session_ = 0x7E570000;
    bool                      event_image_   = false;
    bool                      allow_drops_   = false;
    bool                      require_drops_ = false;
    bool                      markers_in_order_ = false;
    long                      lookup_lag_limit_ = -1;
    std::set<size_t>          not_held_;  // sent frames marked not held

    // probe strobes every scan_period_ after one scan frame strobe
    uint64_t                  scan_period_     = 0;
    uint64_t                  scan_frame_time_ = 0;
    std::vector<uint64_t>     scan_rises_;

    // frame start against timestamp ticks, per sys reset period
    std::map<int, int64_t>    timestamp_offset_;

    // hot-pixel writes taken by the register bridge, in order, and the tables
    // before each sent frame's frame_start (none for a frame that never started)
    struct AcceptedWrite {
        uint32_t address;
        uint32_t data;
    };
    size_t                                     next_hot_pixel_    = 0;
    uint32_t                                   hot_pixel_register_ = 0;
    std::vector<AcceptedWrite>                 accepted_;
    std::vector<uint64_t>                      data_latencies_;
    std::map<size_t, readout::HotPixelTables>  tables_before_;
    int                                        released_writes_[3] = {0, 0, 0};

    // writes placed against a frame start or a stripe reset
    int                                        placed_cycles_ = -1;
    int                                        placed_line_   = 0;
    std::set<size_t>                           placed_arrivals_;
    std::deque<int>                            reset_cycles_;
    int64_t                                    arrival_latency_  = 1500 * int64_t(NS);
    int64_t                                    request_latency_  = 0;
    int64_t                                    reset_latency_    = 40 * int64_t(NS);
};

// -- register commands

readout::RegisterCommand Run::command(uint8_t op, uint32_t address, uint32_t data) {
    readout::RegisterCommand request;
    request.op       = op;
    request.session  = session_;
    request.sequence = ++sequence_;
    request.address  = address;
    request.data     = data;

    // A lost command or reply is sent again with the same sequence number, as
    // a host does, so the replay rule keeps the access single.
    readout::RegisterCommand reply;
    reply.status = 0xFF;
    for (int attempt = 0; attempt < 3; ++attempt) {
        size_t seen = sim_.host->replies.size();
        sim_.host->send_command(request);
        uint64_t end = sim_.now + 200 * US;
        while (sim_.host->replies.size() == seen && sim_.now < end) sim_.step();
        if (sim_.host->replies.size() == seen) {
            report.note("no reply to the command at " + std::to_string(address) + ", sent again");
            continue;
        }
        reply = sim_.host->replies.back();
        if (reply.magic != readout::REGISTER_MAGIC || reply.op != uint8_t(op + 0x80) || reply.session != session_ ||
            reply.sequence != request.sequence || reply.address != address)
            report.fail("register reply fields differ from the command at " + std::to_string(address));
        return reply;
    }
    report.fail("no reply to the register command at " + std::to_string(address));
    return reply;
}

void Run::write(uint32_t address, uint32_t data, uint8_t status) {
    auto reply = command(readout::REGISTER_WRITE, address, data);
    if (reply.status != status) {
        char text[128];
        std::snprintf(text, sizeof text, "write of %08X to %04X gave status %d, expected %d", data, address,
                      reply.status, status);
        report.fail(text);
    }
}

uint32_t Run::read(uint32_t address) {
    auto reply = command(readout::REGISTER_READ, address, 0);
    if (reply.status != readout::STATUS_DONE) {
        char text[96];
        std::snprintf(text, sizeof text, "read of %04X gave status %d", address, reply.status);
        report.fail(text);
    }
    return reply.data;
}

void Run::arp_check() {
    readout::ArpMessage request;
    request.operation  = readout::ARP_REQUEST;
    request.sender_mac = sim_.host->host_mac;
    request.sender_ip  = sim_.host->host_ip;
    request.target_ip  = sim_.host->device_ip;
    readout::MacAddress broadcast{{0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF}};
    Bytes expected = readout::device_arp_reply(readout::build_arp_frame(broadcast, sim_.host->host_mac, request),
                                               sim_.host->device_mac, sim_.host->device_ip);

    // A host asks again after a lost reply, but a device that is out of reset
    // must answer the first request.
    for (int attempt = 0; attempt < 3; ++attempt) {
        size_t seen = sim_.host->arp_replies.size();
        sim_.host->send_arp_request();
        uint64_t end = sim_.now + 100 * US;
        while (sim_.host->arp_replies.size() == seen && sim_.now < end) sim_.step();
        if (sim_.host->arp_replies.size() == seen) {
            report.fail("no ARP reply to request " + std::to_string(attempt + 1));
            continue;
        }
        if (sim_.host->arp_replies.back() != expected) report.fail("ARP reply differs from the model");
        return;
    }
}

void Run::configure(const readout::PipelineSettings& settings) {
    if (settings.correction.threshold != hardware_.correction.threshold)
        write(REG_THRESHOLD, settings.correction.threshold);
    if (settings.correction.hit_level != hardware_.correction.hit_level)
        write(REG_HIT_LEVEL, settings.correction.hit_level);
    for (int i = 0; i < 6; ++i)
        if (settings.estimator.words[i] != hardware_.estimator.words[i])
            write(REG_ESTIMATOR + 4 * uint32_t(i), settings.estimator.words[i]);

    // Offset writes wait for the previous one, which OFFSET_STATUS shows done.
    for (int column = 0; column < readout::SENSOR_COLUMNS; ++column) {
        uint16_t value = settings.correction.offsets[size_t(column)];
        if (value == hardware_.correction.offsets[size_t(column)]) continue;
        size_t seen = offset_writes.size();
        write(REG_OFFSET_ADDRESS, uint32_t(column));
        write(REG_OFFSET_DATA, value);
        uint32_t status = 0;
        for (int attempt = 0; attempt < 20 && status != 2; ++attempt) status = read(REG_OFFSET_STATUS) & 3;
        if (status != 2) report.fail("offset write of column " + std::to_string(column) + " not done");

        // exactly one write reaches the stripe domain, with the column and value sent
        if (offset_writes.size() != seen + 1 || offset_writes.back() != std::make_pair(column, int(value)))
            report.fail("offset write of column " + std::to_string(column) + " reached the stripes " +
                        std::to_string(offset_writes.size() - seen) + " times or changed");
    }
    hardware_ = settings;
}

// -- sensor rows

readout::SensorRow Run::filler_row(uint16_t number) const {
    readout::SensorRow row;
    row.number = number;
    row.pixels.resize(readout::SENSOR_COLUMNS);
    for (int c = 0; c < readout::SENSOR_COLUMNS; ++c)
        row.pixels[size_t(c)] = uint16_t(std::clamp<int>(hardware_.correction.offsets[size_t(c)] + 100 * 0, 4, 1019));
    return row;
}

// A row time with nothing queued continues the open frame with a background
// row, or opens a filler frame once the row numbers run out.
RowSlot Run::filler(uint64_t index) {
    RowSlot slot;
    if (open_frame_ < 0) {
        slot.row.number = uint16_t(1000 + index % 24);
        slot.row.pixels = filler_row(slot.row.number).pixels;
        return slot;
    }
    if (next_row_ >= filler_rows_) {
        SentFrame frame;
        frame.filler         = true;
        frame.settings       = hardware_;
        frame.sync_slot      = index;
        number_frame(frame);
        frame.stripe_epoch   = stripe_epoch_;
        sent_.push_back(frame);
        if (open_frame_ >= 0) sent_[size_t(open_frame_)].closed = true;
        open_frame_ = int(sent_.size()) - 1;
        next_row_   = 0;
        slot.row.frame_sync = true;
        slot.frame = open_frame_;
        sync_slots_[index] = open_frame_;
        return slot;
    }
    readout::SensorRow row = filler_row(uint16_t(next_row_++));
    sent_[size_t(open_frame_)].frame.rows.push_back(row);
    slot.row.number = row.number;
    slot.row.pixels = row.pixels;
    slot.frame = open_frame_;
    return slot;
}

void Run::queue_frame(const readout::CaseFrame& case_frame, int case_index) {
    SentFrame frame;
    frame.settings      = case_frame.settings;
    frame.frame.status  = case_frame.frame.status;
    number_frame(frame);
    frame.sync_slot     = sim_.schedule.decided() + sim_.schedule.pending.size();
    frame.stripe_epoch  = stripe_epoch_;
    sent_.push_back(frame);
    int index = int(sent_.size()) - 1;
    case_to_sent_[case_index] = index;

    RowSlot sync;
    sync.row.frame_sync = true;
    sync.frame = index;
    sim_.schedule.pending.push_back(sync);
    for (SensorSide* side : pending_stop_) side->stop_at_row(frame.sync_slot);
    pending_stop_.clear();

    // A frame is closed by the next frame sync, which the schedule sends later.
    for (const auto& row : case_frame.frame.rows) queue_row(index, row);
    next_row_ = case_frame.frame.rows.empty() ? 0 : case_frame.frame.rows.back().number + 1;
}

void Run::row_started(uint64_t index, int side) {
    const RowSlot& slot = sim_.schedule.at(index);
    bool one_side = slot.sync_side == side;
    int  opened   = one_side ? slot.sync_frame : slot.frame;
    if ((slot.row.frame_sync || one_side) && opened >= 0) {
        SentFrame& frame = sent_[size_t(opened)];
        if (frame.sync_time == 0) {
            frame.sync_time = sim_.now;
            for (int i = 0; i < opened; ++i) sent_[size_t(i)].closed = true;
            if (open_frame_ < opened) open_frame_ = opened;
            if (scan_each_frame_) {
                ++scan_strobes_;
                sim_.top->scan_pixel = 1;
                sim_.actions.at(sim_.now + 40 * NS, [this] { sim_.top->scan_pixel = 0; });
            }
            frame.scan_strobes = scan_strobes_;
        }
    }
}

uint64_t Run::side_position() const {
    uint64_t position = 0;
    if (sim_.left->running()) position = std::max(position, sim_.left->row_index());
    if (sim_.right->running()) position = std::max(position, sim_.right->row_index());
    return position;
}

// A frame whose sync arrives while acquire is clear is never started, so it
// takes no frame number. Its number is one that no marker can carry.
void Run::number_frame(SentFrame& frame) {
    if (control_ & CONTROL_ACQUIRE) {
        frame.frame.number = frame_count_++;
    } else {
        frame.skipped      = true;
        frame.frame.number = 0xFFFFFFFFu;
    }
}

// A long queue of repeated frames gets twice its own row time as a limit.
void Run::wait_sent() {
    uint64_t target = sim_.schedule.decided() + sim_.schedule.pending.size();
    uint64_t limit  = std::max<uint64_t>(50 * MS, 4 * US * sim_.schedule.pending.size());
    sim_.run_until([&] { return sim_.schedule.pending.empty() && side_position() >= target; }, limit,
                   "the sensor to send its queued rows");
}

// -- directives

void Run::directive(const Directive& directive) {
    const auto& w = directive.words;
    const std::string& key = w[0];
    report.note("bench " + key + " (line " + std::to_string(directive.line) + ")");

    if (key == "drift" || key == "skew" || key == "sram_random" || key == "invert" || key == "boot_stopped") {
        return;
    } else if (key == "at_row") {
        const SentFrame& frame = sent_.back();
        long row = number_of(directive, 1);
        long first = frame.frame.rows.empty() ? 0 : frame.frame.rows.front().number;
        uint64_t slot = frame.sync_slot + 1 + uint64_t(row - first);
        Directive rest = directive;
        rest.words.erase(rest.words.begin(), rest.words.begin() + 2);
        if (rest.words.at(0) == "stop") {
            stop_slot_ = slot;
            this->directive(rest);
            stop_slot_ = 0;
            return;
        }
        sim_.run_until([&] { return side_position() >= slot; }, 20 * MS, "row " + std::to_string(row));
        this->directive(rest);
    } else if (key == "filler_frames") {
        for (long i = 0; i < number_of(directive, 1); ++i) queue_background_frame(16);
    } else if (key == "require_first_access") {
        require_first_access_ = true;
    } else if (key == "require_fractions") {
        required_fractions_ = int(number_of(directive, 1));
    } else if (key == "require_multiple") {
        require_multiple_ = true;
    } else if (key == "require_held") {
        require_held_ = true;
    } else if (key == "repeat_frame") {
        // the frame just queued is sent again, each copy with its own number
        // and the bench flags given before this line
        const auto& case_frame = spec_.model.frames[size_t(directive.frame)];
        SentFrame   original   = sent_[size_t(case_to_sent_[directive.frame])];
        for (long copy = 1; copy < number_of(directive, 1); ++copy) {
            queue_frame(case_frame, directive.frame);
            sent_.back().uncertain      = original.uncertain;
            sent_.back().losses         = original.losses;
            sent_.back().hold_by_timing = original.hold_by_timing;
        }
    } else if (key == "boot_read" || key == "boot_write") {
        return;
    } else if (key == "uncertain") {
        sent_.back().uncertain = true;
    } else if (key == "allow_losses") {
        if (w.size() < 2) throw std::runtime_error("line " + std::to_string(directive.line) + ": allow_losses names none");
        for (size_t i = 1; i < w.size(); ++i) {
            if (w[i] == "ring")          sent_.back().losses |= LOSS_RING;
            else if (w[i] == "fragment") sent_.back().losses |= LOSS_FRAGMENT;
            else throw std::runtime_error("line " + std::to_string(directive.line) + ": loss " + w[i] +
                                          " is ring or fragment");
        }
    } else if (key == "replay") {
        replay_check();
    } else if (key == "wait_us") {
        sim_.run_for(uint64_t(number_of(directive, 1)) * US);
    } else if (key == "sys_reset") {
        sim_.host->reset_time = sim_.now;
        sim_.top->force_sys_reset = 1;
        sim_.run_for(100 * NS);
        sim_.top->force_sys_reset = 0;
        for (auto& frame : sent_)
            if (!frame.closed || frame.sync_time + 200 * US > sim_.now) frame.uncertain = true;
        hardware_ = reset_settings();
        hot_pixel_register_ = 0;
        sim_.host->device_reset();
        sim_.run_for(5 * US);
        arp_check();
        configure(sent_.empty() ? spec_.model.frames.front().settings : sent_.back().settings);
        if (!event_image_) write(REG_FRAMES_PER_FRACTION, uint32_t(frames_per_fraction_));
        write(REG_HOST_PORT, sim_.host->data_port);
        write(REG_HOST_IP, sim_.host->host_ip);
        write(REG_HOST_MAC_LOW, uint32_t(readout::get_be(sim_.host->host_mac.data() + 2, 4)));
        write(REG_HOST_MAC_HIGH, uint32_t(readout::get_be(sim_.host->host_mac.data(), 2)));
        write(REG_CONTROL, control_);
    } else if (key == "stripe_reset" || key == "left_reset" || key == "right_reset") {
        uint32_t bit = key == "stripe_reset" ? CONTROL_STRIPE_RESET
                     : key == "left_reset"   ? CONTROL_LEFT_RESET : CONTROL_RIGHT_RESET;
        size_t releases = stripe_releases.size();
        write(REG_CONTROL, control_ | bit);
        if (w.size() > 1) sim_.run_for(uint64_t(number_of(directive, 1)) * US);
        write(REG_CONTROL, control_);
        for (auto& frame : sent_)
            if (!frame.closed || frame.sync_time + 100 * US > sim_.now) frame.uncertain = true;
        if (key == "stripe_reset") {
            // Frames queued ahead whose sync comes after the release take the
            // numbers from 0, and so does one whose sync came after it.
            sim_.run_until([&] { return stripe_releases.size() > releases; }, 10 * US, "the stripe reset's release");
            uint64_t released = stripe_releases.size() > releases ? stripe_releases[releases] : sim_.now;
            frame_count_ = 0;
            ++stripe_epoch_;
            for (auto& frame : sent_)
                if (!frame.skipped && (frame.sync_time == 0 || frame.sync_time > released)) {
                    number_frame(frame);
                    frame.stripe_epoch = stripe_epoch_;
                }
        }
    } else if (key == "stop") {
        // A stop between frames takes effect at the next frame sync, so the
        // open frame is complete on both sides. Inside a frame it takes effect
        // at the row that at_row waited for.
        SensorSide& side = w.at(1) == "left" ? *sim_.left : *sim_.right;
        if (stop_slot_) side.stop_at_row(stop_slot_);
        else            pending_stop_.push_back(&side);
    } else if (key == "start") {
        SensorSide& side  = w.at(1) == "left" ? *sim_.left : *sim_.right;
        SensorSide& other = w.at(1) == "left" ? *sim_.right : *sim_.left;
        side.restart(sim_.now, other);
    } else if (key == "rgmii_stop") {
        sim_.host->stop_clock();
        sim_.run_for(uint64_t(number_of(directive, 1)) * US);
        sim_.host->start_clock(sim_.now);
    } else if (key == "write") {
        write(uint32_t(number_of(directive, 1)), uint32_t(number_of(directive, 2)),
              w.size() > 3 ? uint8_t(number_of(directive, 3)) : readout::STATUS_DONE);
    } else if (key == "read_status") {
        auto reply = command(readout::REGISTER_READ, uint32_t(number_of(directive, 1)), 0);
        if (reply.status != uint8_t(number_of(directive, 2)) || reply.data != uint32_t(number_of(directive, 3)))
            report.fail("read of " + w[1] + " gave status " + std::to_string(reply.status) + " data " +
                        std::to_string(reply.data));
    } else if (key == "read") {
        uint32_t value = read(uint32_t(number_of(directive, 1)));
        uint32_t mask  = w.size() > 3 ? uint32_t(number_of(directive, 3)) : 0xFFFFFFFFu;
        uint32_t want  = uint32_t(number_of(directive, 2));
        if ((value & mask) != (want & mask)) {
            char text[128];
            std::snprintf(text, sizeof text, "register %04lX reads %08X, expected %08X under mask %08X",
                          number_of(directive, 1), value, want, mask);
            report.fail(text);
        }
    } else if (key == "acquire") {
        // Frames queued after this write see the new value at their sync,
        // because the write is answered before the next sync is queued.
        if (number_of(directive, 1)) control_ |= CONTROL_ACQUIRE;
        else                         control_ &= ~CONTROL_ACQUIRE;
        write(REG_CONTROL, control_);
    } else if (key == "first_fraction") {
        first_fraction_ = number_of(directive, 1);
    } else if (key == "scan_each_frame") {
        scan_each_frame_ = true;
    } else if (key == "scan_strobes") {
        scan_strobes(directive);
    } else if (key == "sent") {
        wait_sent();
    } else if (key == "sync_in_row") {
        sync_in_row(directive);
    } else if (key == "hold_by_timing") {
        sent_.back().hold_by_timing = true;
    } else if (key == "commit_before_start") {
        if (directive.inside) throw std::runtime_error("line " + std::to_string(directive.line) + ": commit_before_start "
                                                       "goes between frames");
        placed_cycles_ = int(number_of(directive, 1));
        placed_line_   = directive.line;
    } else if (key == "reset_around_write") {
        for (long cycle = number_of(directive, 1); cycle <= number_of(directive, 2); ++cycle)
            reset_cycles_.push_back(int(cycle));
    } else if (key == "after_sync") {
        after_sync(directive);
    } else if (key == "local_ip_writes") {
        local_ip_writes(number_of(directive, 1));
    } else if (key == "scan_period") {
        // one frame strobe, then a probe strobe every period to the end of the run
        scan_period_     = uint64_t(number_of(directive, 1)) * NS;
        scan_frame_time_ = sim_.now;
        sim_.top->scan_frame = 1;
        sim_.actions.at(sim_.now + 40 * NS, [this] { sim_.top->scan_frame = 0; });
        scan_probe(sim_.now + scan_period_);
    } else if (key == "markers_in_order") {
        markers_in_order_ = true;
    } else if (key == "lookup_lag") {
        lookup_lag_limit_ = number_of(directive, 1);
    } else if (key == "allow_drops") {
        allow_drops_ = true;
    } else if (key == "require_drops") {
        allow_drops_   = true;
        require_drops_ = true;
    } else if (field::handles(key)) {
        field::Registers registers{[this](uint32_t address, uint32_t data) { write(address, data); },
                                   [this](uint32_t address) { return read(address); }};
        field::directive(w, directive.line, registers);
    } else {
        throw std::runtime_error("line " + std::to_string(directive.line) + ": unknown bench directive " + key);
    }
}

// One side sends a frame sync in place of a row of the frame just queued while
// the other sends the row. The sequencer ends the frame as partial and the
// leftover sync opens a dropped frame with the other side missing, which takes
// the next frame number.
void Run::sync_in_row(const Directive& directive) {
    const auto& w = directive.words;
    int side = w.at(2) == "left" ? readout::SIDE_LEFT : readout::SIDE_RIGHT;
    if (w.at(2) != "left" && w.at(2) != "right")
        throw std::runtime_error("line " + std::to_string(directive.line) + ": sync_in_row ROW left|right");
    const SentFrame& frame = sent_.back();
    long row   = number_of(directive, 1);
    long first = frame.frame.rows.empty() ? 0 : frame.frame.rows.front().number;
    uint64_t slot = frame.sync_slot + 1 + uint64_t(row - first);
    uint64_t decided = sim_.schedule.decided();
    if (!directive.inside || slot < decided || slot - decided >= sim_.schedule.pending.size())
        throw std::runtime_error("line " + std::to_string(directive.line) + ": row " + std::to_string(row) +
                                 " is not a queued row of this frame");

    SentFrame dropped;
    dropped.settings                   = frame.settings;
    dropped.frame.status.dropped       = true;
    dropped.frame.status.left_missing  = side == readout::SIDE_RIGHT;
    dropped.frame.status.right_missing = side == readout::SIDE_LEFT;
    dropped.sync_slot                  = slot;
    number_frame(dropped);
    dropped.stripe_epoch               = stripe_epoch_;
    sent_.push_back(dropped);

    RowSlot& pending = sim_.schedule.pending[size_t(slot - decided)];
    pending.sync_side  = side;
    pending.sync_frame = int(sent_.size()) - 1;
}

// The directive runs NS nanoseconds after the frame sync of the frame sent
// FRAMES frames before this one, so that frames queued ahead keep the sensor
// going while it runs.
void Run::after_sync(const Directive& directive) {
    long back = number_of(directive, 1);
    if (directive.words.size() < 4 || back < 0 || size_t(back) >= sent_.size())
        throw std::runtime_error("line " + std::to_string(directive.line) + ": after_sync FRAMES NS DIRECTIVE");
    size_t   index = sent_.size() - 1 - size_t(back);
    uint64_t delay = uint64_t(number_of(directive, 2)) * NS;
    sim_.run_until([&] { return sent_[index].sync_time != 0; }, 20 * MS, "the frame sync of after_sync");
    uint64_t when = sent_[index].sync_time + delay;
    if (sim_.now > when)
        report.fail("after_sync: line " + std::to_string(directive.line) + " reached " +
                    std::to_string((sim_.now - when) / NS) + " ns late");
    else
        sim_.run_for(when - sim_.now);

    size_t resets = stripe_reset_rises.size();
    Directive rest = directive;
    rest.words.erase(rest.words.begin(), rest.words.begin() + 3);
    this->directive(rest);
    if (stripe_reset_rises.size() > resets) {
        // where the reset fell among the markers written by the sort and taken by the core
        uint64_t rise = stripe_reset_rises[resets];
        uint64_t sorted = 0, taken = 0;
        for (const auto& marker : sorted_markers)
            if (marker.second <= rise) sorted = marker.second;
        for (const auto& word : tapped)
            if (word.time <= rise && readout::is_marker_word(word.data)) taken = word.time;
        report.note("after_sync: stripe reset " + std::to_string((rise - sent_[index].sync_time) / NS) +
                    " ns after the frame sync, " + std::to_string((rise - sorted) / NS) +
                    " ns after the last marker written by the sort, " + std::to_string((rise - taken) / NS) +
                    " ns after the last marker word taken by the core");
    }
}

// LOCAL_IP is written in turn to 10.254.90.60 and back, each command sent to
// the address in force as soon as the reply to the one before has come. The
// reply to a write comes from the new address, and a data frame under way may
// carry either, but never a mix of the two.
void Run::local_ip_writes(long count) {
    uint32_t home = sim_.host->device_ip;
    for (long i = 0; i < count; ++i) {
        uint32_t value = i % 2 == 0 ? LOCAL_IP_OTHER : home;
        readout::RegisterCommand request;
        request.op       = readout::REGISTER_WRITE;
        request.session  = session_;
        request.sequence = ++sequence_;
        request.address  = REG_LOCAL_IP;
        request.data     = value;
        size_t seen = sim_.host->replies.size();
        sim_.host->send_command(request);
        sim_.host->device_ip_previous = sim_.host->device_ip;
        sim_.host->device_ip          = value;
        if (!sim_.run_until([&] { return sim_.host->replies.size() > seen; }, 200 * US,
                            "the reply to LOCAL_IP write " + std::to_string(i + 1)))
            return;
        const auto& reply = sim_.host->replies.back();
        if (reply.status != readout::STATUS_DONE || reply.sequence != request.sequence || reply.address != REG_LOCAL_IP)
            report.fail("LOCAL_IP write " + std::to_string(i + 1) + " answered with status " +
                        std::to_string(reply.status));
    }
    report.note(std::to_string(count) + " LOCAL_IP writes made");

    // frames begun before the last reply may still carry the old address
    sim_.run_for(20 * US);
    sim_.host->device_ip_previous = 0;
}

// a row of a frame queued for the schedule and kept with the frame sent
void Run::queue_row(int frame, const readout::SensorRow& row) {
    RowSlot slot;
    slot.row.number = row.number;
    slot.row.pixels = row.pixels;
    slot.frame = frame;
    sim_.schedule.pending.push_back(slot);
    sent_[size_t(frame)].frame.rows.push_back(row);
}

void Run::queue_background_frame(int rows) {
    SentFrame frame;
    frame.filler       = true;
    frame.settings     = hardware_;
    frame.sync_slot    = sim_.schedule.decided() + sim_.schedule.pending.size();
    number_frame(frame);
    frame.stripe_epoch = stripe_epoch_;
    sent_.push_back(frame);
    int index = int(sent_.size()) - 1;
    RowSlot sync;
    sync.row.frame_sync = true;
    sync.frame = index;
    sim_.schedule.pending.push_back(sync);
    for (SensorSide* side : pending_stop_) side->stop_at_row(frame.sync_slot);
    pending_stop_.clear();
    for (int r = 0; r < rows; ++r) {
        readout::SensorRow row = filler_row(uint16_t(r));
        queue_row(index, row);
    }
    next_row_ = rows;
}

void Run::close_frames() {
    // two background frames close the last case frame, and the second stays open
    queue_background_frame(16);
    queue_background_frame(4);
    wait_sent();
}

// -- scenario

void Run::execute() {
    sim_.schedule.filler = [this](uint64_t index) { return filler(index); };
    sim_.left->on_row_start  = [this](uint64_t index) { row_started(index, readout::SIDE_LEFT); };
    sim_.right->on_row_start = [this](uint64_t index) { row_started(index, readout::SIDE_RIGHT); };

    if (spec_.model.frames.empty()) throw std::runtime_error("case without frames");
    if (spec_.model.counting && spec_.model.counting_settings.fraction_lines != TB_FRACTION_LINES)
        throw std::runtime_error("case fraction lines differ from the bench build (" +
                                 std::to_string(TB_FRACTION_LINES) + ")");
    frames_per_fraction_ = spec_.model.counting ? spec_.model.counting_settings.frames_per_fraction
                                                : readout::DEFAULT_FRAMES_PER_FRACTION;

    // register reset values as the model assumes them
    hardware_.correction.threshold = readout::DEFAULT_THRESHOLD;
    hardware_.correction.hit_level = readout::DEFAULT_HIT_LEVEL;

    // power-up
    sim_.run_until([&] { return sim_.top->phy_reset_n; }, 2 * MS, "the power-up timer");
    sim_.run_for(60 * US);
    arp_check();
    uint32_t id = read(REG_ID);
    if (id != 0x42444544) report.fail("ID register reads " + std::to_string(id));
    event_boot();

    for (const auto& boot : spec_.directives) {
        if (boot.words[0] != "boot_read" && boot.words[0] != "boot_write") continue;
        Directive plain = boot;
        plain.words[0] = boot.words[0] == "boot_read" ? "read" : "write";
        directive(plain);
    }

    write(REG_HOST_IP, sim_.host->host_ip);
    write(REG_HOST_MAC_LOW, uint32_t(readout::get_be(sim_.host->host_mac.data() + 2, 4)));
    write(REG_HOST_MAC_HIGH, uint32_t(readout::get_be(sim_.host->host_mac.data(), 2)));
    write(REG_HOST_PORT, sim_.host->data_port);
    if (!event_image_) write(REG_FRAMES_PER_FRACTION, uint32_t(frames_per_fraction_));

    // pre-frame directives that set up the board come first
    size_t next_directive = 0;
    auto run_directives = [&](int frame, bool inside) {
        while (next_directive < spec_.directives.size() && spec_.directives[next_directive].frame == frame &&
               spec_.directives[next_directive].inside == inside) {
            directive(spec_.directives[next_directive]);
            ++next_directive;
        }
    };

    configure(spec_.model.frames.front().settings);
    write(REG_CONTROL, control_);
    run_directives(0, false);
    if (!event_image_)
        sim_.run_until([&] { return (read(REG_VARIANT_STATUS) & 1) == 0; }, 5 * MS, "the bank clear");
    uint32_t trained = (sim_.left->running() ? 1u : 0u) | (sim_.right->running() ? 2u : 0u);
    sim_.run_until([&] { return (read(REG_STATUS) & trained) == trained; }, 5 * MS, "the running sides trained");

    for (size_t i = 0; i < spec_.model.frames.size(); ++i) {
        const auto& case_frame = spec_.model.frames[i];
        bool changed = case_frame.settings.correction.threshold != hardware_.correction.threshold ||
                       case_frame.settings.correction.hit_level != hardware_.correction.hit_level ||
                       case_frame.settings.correction.offsets != hardware_.correction.offsets ||
                       !std::equal(std::begin(case_frame.settings.estimator.words),
                                   std::end(case_frame.settings.estimator.words),
                                   std::begin(hardware_.estimator.words));
        bool directives_before = next_directive < spec_.directives.size() &&
                                 spec_.directives[next_directive].frame == int(i) &&
                                 !spec_.directives[next_directive].inside;
        const auto& writes = spec_.model.hot_pixel_writes;
        bool writes_before = next_hot_pixel_ < writes.size() && writes[next_hot_pixel_].frame == int(i) &&
                             writes[next_hot_pixel_].when != readout::HotPixelWrite::When::row;
        if (changed || directives_before || writes_before) wait_sent();
        run_directives(int(i), false);
        if (changed) {
            // The frame open while settings change is corrected partly with the
            // old and partly with the new values, so a background frame takes
            // that place and is not compared.
            queue_background_frame(4);
            sent_.back().uncertain = true;
            wait_sent();
            configure(case_frame.settings);
        }
        hot_pixel_writes(int(i), false);
        if (placed_cycles_ >= 0) continue_open_frame(6);
        queue_frame(case_frame, int(i));
        if (placed_cycles_ >= 0) place_commit();
        run_directives(int(i), true);
        hot_pixel_writes(int(i), true);
    }
    if (next_directive < spec_.directives.size() || next_hot_pixel_ < spec_.model.hot_pixel_writes.size())
        wait_sent();
    run_directives(int(spec_.model.frames.size()), false);
    hot_pixel_writes(int(spec_.model.frames.size()), false);
    close_frames();

    // wait for every marker of a closed frame and every fraction
    // Without a reset every frame started gets a marker, uncertain ones too,
    // so that markers held behind them are awaited as well.
    size_t closed = 0;
    bool   resets = stripe_epoch_ != 0 || sys_reset_times.size() > 1;
    for (const auto& frame : sent_) closed += frame.closed && (!frame.uncertain || !resets) && !frame.skipped;
    // Counted as packets arrive, because the wait checks at every time step.
    size_t markers = 0, scanned = 0;
    auto markers_in = [&] {
        for (; scanned < sim_.host->packets.size(); ++scanned) {
            const auto& packet = sim_.host->packets[scanned];
            if (packet.header.type == readout::PACKET_MARKER) ++markers;
            if (packet.header.type != readout::PACKET_EVENT) continue;
            for (size_t at = 0; at + 8 <= packet.payload.size(); at += 8) {
                uint64_t word = readout::get_be(packet.payload.data() + at, 8);
                markers += readout::is_marker_word(word) && readout::marker_index(word) == readout::MARKER_WORDS - 1;
            }
        }
        return markers;
    };
    sim_.run_until([&] { return markers_in() >= closed; }, 3 * MS, "the marker packets of the case");

    // The last frame stays open, so a held swap stays held and its fraction
    // is the one the FRACTION register shows at the end.
    if (!event_image_)
        sim_.run_until([&] { return (read(REG_VARIANT_STATUS) & 0x14) == 0; }, 20 * MS, "the last sweep");

    sim_.run_for(60 * US);
    final_checks();
}

// -- scan strobes against a sys_clk edge

// Each PIN OFFSET pair raises scan_pixel, scan_line or scan_frame OFFSET ps from
// one sys_clk rising edge (negative before it), high for 40 ns. A rise is
// first seen at the edge at or after it, so a rise on an edge is refused. The
// expected position and line count follow the scan rule: a frame strobe clears
// both, and a pixel or line strobe seen in the frame strobe's cycle or the next
// is not counted. SCAN must read them once the strobes are low, and frames
// synced later carry the position.
void Run::scan_strobes(const Directive& directive) {
    const auto& w = directive.words;
    const int64_t period = int64_t(SYS_CLOCK_PERIOD);
    const int64_t high   = 40 * int64_t(NS);
    std::string where = "line " + std::to_string(directive.line) + ": ";
    if (w.size() < 3 || w.size() % 2 == 0) throw std::runtime_error(where + "scan_strobes takes PIN OFFSET pairs");

    struct Strobe {
        int     pin;  // 0 pixel, 1 line, 2 frame
        int64_t offset;
        int64_t cycle;
    };
    std::vector<Strobe> strobes;
    for (size_t i = 1; i + 1 < w.size(); i += 2) {
        int pin = w[i] == "pixel" ? 0 : w[i] == "line" ? 1 : w[i] == "frame" ? 2 : -1;
        if (pin < 0) throw std::runtime_error(where + "scan pin " + w[i] + " is pixel, line or frame");
        int64_t offset = std::stoll(w[i + 1]);
        if (offset % period == 0) throw std::runtime_error(where + "a strobe rising on a sys_clk edge");
        int64_t cycle = offset > 0 ? (offset + period - 1) / period : -(-offset / period);
        for (const auto& other : strobes)
            if (other.pin == pin && std::llabs(other.offset - offset) < 2 * high)
                throw std::runtime_error(where + "strobes of one pin less than 80 ns apart");
        strobes.push_back({pin, offset, cycle});
    }

    // a rising edge of sys_clk, then a base edge far enough ahead
    bool level = sim_.top->sys_clock;
    sim_.run_until([&] {
        bool rose = sim_.top->sys_clock && !level;
        level = sim_.top->sys_clock;
        return rose;
    }, 1 * US, "a sys_clk edge");
    int64_t earliest = 0, latest = 0;
    for (const auto& strobe : strobes) {
        earliest = std::min(earliest, strobe.offset);
        latest   = std::max(latest, strobe.offset);
    }
    int64_t base = int64_t(sim_.now) + period * ((-earliest + 1000 * int64_t(NS)) / period + 1);

    auto drive = [this](int pin, uint8_t value) {
        if (pin == 0)      sim_.top->scan_pixel = value;
        else if (pin == 1) sim_.top->scan_line  = value;
        else               sim_.top->scan_frame = value;
    };
    for (const auto& strobe : strobes) {
        int pin = strobe.pin;
        sim_.actions.at(uint64_t(base + strobe.offset), [drive, pin] { drive(pin, 1); });
        sim_.actions.at(uint64_t(base + strobe.offset + high), [drive, pin] { drive(pin, 0); });
    }
    sim_.run_for(uint64_t(base + latest + high + 100 * int64_t(NS)) - sim_.now);

    // position and lines by the scan rule, frame strobes first within a cycle
    std::sort(strobes.begin(), strobes.end(), [](const Strobe& a, const Strobe& b) {
        return a.cycle != b.cycle ? a.cycle < b.cycle : (a.pin == 2) > (b.pin == 2);
    });
    int64_t frame_cycle = INT64_MIN;
    for (const auto& strobe : strobes) {
        if (strobe.pin == 2) {
            frame_cycle   = strobe.cycle;
            scan_strobes_ = 0;
            scan_lines_   = 0;
        } else if (frame_cycle == INT64_MIN || strobe.cycle > frame_cycle + 1) {
            ++(strobe.pin == 0 ? scan_strobes_ : scan_lines_);
        }
    }

    uint32_t want = (uint32_t(scan_lines_ & 0xFFFF) << 16) | uint32_t(scan_strobes_ & 0xFFFF);
    uint32_t scan = read(REG_SCAN);
    if (scan != want) {
        char text[160];
        std::snprintf(text, sizeof text, "SCAN reads position %u and %u lines after the strobes of line %d, "
                      "the scan rule gives %u and %u", scan & 0xFFFF, scan >> 16, directive.line,
                      want & 0xFFFF, want >> 16);
        report.fail(text);
    }
}

// -- periodic probe strobes

void Run::scan_probe(uint64_t time) {
    sim_.actions.at(time, [this, time] {
        sim_.top->scan_pixel = 1;
        scan_rises_.push_back(time);
        sim_.actions.at(time + 40 * NS, [this] { sim_.top->scan_pixel = 0; });
        scan_probe(time + scan_period_);
    });
}

// With periodic probe strobes the frame table takes the position within a
// few cycles of the frame start, so a strobe within 100 ns of it may count
// either way. Without a frame start seen, the window runs from the frame sync
// to 2.5 us after it.
bool Run::scan_matches(const SentFrame& frame, uint16_t scan, std::string& expected) const {
    if (!scan_period_) {
        expected = std::to_string(frame.scan_strobes);
        return scan == uint16_t(frame.scan_strobes);
    }
    uint64_t first = frame.start_time ? frame.start_time - 100 * NS : frame.sync_time;
    uint64_t last  = frame.start_time ? frame.start_time + 100 * NS : frame.sync_time + 2500 * NS;
    auto before = [&](uint64_t time) {
        if (time < scan_frame_time_) return 0L;
        return long(std::lower_bound(scan_rises_.begin(), scan_rises_.end(), time) - scan_rises_.begin());
    };
    long low  = last < scan_frame_time_ + 100 * NS ? 0 : before(first);
    long high = before(last);
    if (first < scan_frame_time_ + 100 * NS) low = std::min<long>(low, frame.scan_strobes);
    expected = low == high ? std::to_string(low) : std::to_string(low) + " to " + std::to_string(high);
    return long(scan) >= low && long(scan) <= high;
}

// The timestamp counts sys_clk ticks from the sys reset, so within one reset
// period every frame's timestamp lies a fixed time from its frame start. The
// first marker of the period sets that offset. Around a side's return the
// frame counter can advance up to a row time before the stripe bus starts the
// frame, so 2.5 us are allowed, less than the 3.9 us between the syncs of the
// shortest frames. A dropped frame has no frame start on the stripe bus, so
// only the step check covers it.
void Run::timestamp_check(const SentFrame& frame, const readout::FrameMarker& marker, uint64_t arrival,
                          const std::string& name) {
    if (!frame.start_time || marker.dropped) return;
    uint64_t timestamp = marker.timestamp;
    auto epoch_of = [&](uint64_t time) {
        return int(std::count_if(sys_reset_times.begin(), sys_reset_times.end(), [&](uint64_t t) { return t <= time; }));
    };
    int epoch = epoch_of(frame.start_time);
    if (epoch_of(arrival) != epoch) return;
    int64_t offset = int64_t(timestamp * SYS_CLOCK_PERIOD) - int64_t(frame.start_time);
    auto found = timestamp_offset_.find(epoch);
    if (found == timestamp_offset_.end()) {
        timestamp_offset_[epoch] = offset;
        return;
    }
    if (plant("frame_time")) offset += 3000 * int64_t(NS);
    if (std::llabs(offset - found->second) > int64_t(2500 * NS))
        report.fail(name + ": timestamp " + std::to_string(timestamp) + " ticks, its frame start gives " +
                    std::to_string((int64_t(frame.start_time) + found->second) / int64_t(SYS_CLOCK_PERIOD)));
}

// -- register replay rule

void Run::replay_check() {
    const uint32_t scratch = 0x000C;
    auto exchange = [&](const readout::RegisterCommand& request) {
        size_t seen = sim_.host->replies.size();
        sim_.host->send_command(request);
        readout::RegisterCommand reply;
        reply.status = 0xFF;
        if (sim_.run_until([&] { return sim_.host->replies.size() > seen; }, 200 * US, "a register reply"))
            reply = sim_.host->replies.back();
        return reply;
    };
    auto make = [&](uint32_t session, uint32_t sequence, uint8_t op, uint32_t data) {
        readout::RegisterCommand request;
        request.op       = op;
        request.session  = session;
        request.sequence = sequence;
        request.address  = scratch;
        request.data     = data;
        return request;
    };

    // repeat of the last command: stored reply, not executed
    uint32_t session = ++scratch_session_;
    auto first = exchange(make(session, 7, readout::REGISTER_WRITE, 0x1111));
    auto again = exchange(make(session, 7, readout::REGISTER_WRITE, 0x2222));
    report.check(first.status == 0 && first.data == 0x1111, "replay: first write not done");
    report.check(again.data == 0x1111 && again.status == first.status, "replay: repeat did not get the stored reply");
    report.check(read(scratch) == 0x1111, "replay: repeated command was executed");

    // new session with a sequence number already seen: executed
    uint32_t other = ++scratch_session_;
    auto fresh = exchange(make(other, 7, readout::REGISTER_WRITE, 0x3333));
    report.check(fresh.status == 0 && fresh.data == 0x3333, "replay: new session not executed");
    report.check(read(scratch) == 0x3333, "replay: new session's write missing");

    // malformed commands get status 3 and leave the stored reply alone
    auto stored = make(other, 9, readout::REGISTER_WRITE, 0x4444);
    auto done = exchange(stored);
    Bytes short_payload = readout::pack_register(make(other, 10, readout::REGISTER_READ, 0));
    short_payload.pop_back();
    size_t seen = sim_.host->replies.size();
    sim_.host->send_payload(short_payload);
    if (sim_.run_until([&] { return sim_.host->replies.size() > seen; }, 200 * US, "the reply to a short command"))
        report.check(sim_.host->replies.back().status == readout::STATUS_BAD_COMMAND, "replay: short command status");
    auto bad_op = make(other, 11, 5, 0);
    auto bad = exchange(bad_op);
    report.check(bad.status == readout::STATUS_BAD_COMMAND && bad.op == 0x85, "replay: bad op not answered with status 3");
    auto repeat = exchange(stored);
    report.check(repeat.data == done.data && repeat.status == done.status, "replay: malformed command changed the stored reply");
    report.check(read(scratch) == 0x4444, "replay: scratch after the repeat");

    // an older command after a newer one is executed again (the documented limit)
    auto older = exchange(make(other, 9, readout::REGISTER_WRITE, 0x5555));
    report.check(older.status == 0, "replay: older command status");
    exchange(make(other, 12, readout::REGISTER_WRITE, 0x6666));
    auto late = exchange(make(other, 9, readout::REGISTER_WRITE, 0x7777));
    report.check(late.data == 0x7777 && read(scratch) == 0x7777,
                 "replay: a command older than the last one must be executed again");
}

// -- totals and status after the run

void Run::final_checks() {
    // loss totals are taken from the markers that left since the last sys reset
    std::array<uint64_t, 16> totals{};
    uint64_t since = sys_reset_times.empty() ? 0 : sys_reset_times.back();
    for (const auto& sent : markers_sent(since)) {
        auto marker = readout::unpack_marker(sent.second);
        uint64_t values[16] = {1, marker.dropped, marker.partial, marker.left_missing, marker.right_missing,
                               marker.label_overflows, marker.ring_overflows, marker.queue_overflows,
                               marker.fragment_overflows, marker.sort_overflows, marker.fifo_overflows,
                               marker.multiple_blobs, marker.oversized_blobs, marker.variant_drops,
                               marker.variant_saturations, marker.electrons};
        for (int i = 0; i < 16; ++i) totals[size_t(i)] += values[i];
    }
    for (int i = 0; i < 16; ++i) {
        uint32_t value = read(REG_LOSS_TOTALS + 4 * uint32_t(i));
        if (i == 0 && plant("totals")) ++value;
        if (value != std::min<uint64_t>(totals[size_t(i)], 0xFFFFFFFFu))
            report.fail("loss total " + std::to_string(i) + " reads " + std::to_string(value) + ", markers sent give " +
                        std::to_string(totals[size_t(i)]));
    }

    if (!event_image_) {
        fraction_register_ = read(0x0408);
        swaps_held_        = int(read(0x0414));
    }

    uint32_t started = read(REG_FRAME_COUNT);
    if (started != frame_count_)
        report.fail("FRAME_COUNT reads " + std::to_string(started) + ", frame syncs sent " + std::to_string(frame_count_));
}

// =============================================================================
// Hot-pixel list
// =============================================================================

std::string hex(uint64_t value) {
    char text[24];
    std::snprintf(text, sizeof text, "%016llX", static_cast<unsigned long long>(value));
    return text;
}

void Run::hot_pixel_writes(int frame, bool inside) {
    const auto& writes = spec_.model.hot_pixel_writes;
    for (; next_hot_pixel_ < writes.size() && writes[next_hot_pixel_].frame == frame; ++next_hot_pixel_) {
        const auto& write = writes[next_hot_pixel_];
        bool at_row = write.when == readout::HotPixelWrite::When::row;
        if (at_row != inside) break;
        report.note("hot-pixel write " + hex(write.data).substr(11) + " at " + hex(write.address).substr(13) +
                    " (line " + std::to_string(write.line) + ")");
        if (at_row) {
            const SentFrame& sent = sent_.back();
            long first = sent.frame.rows.empty() ? 0 : sent.frame.rows.front().number;
            uint64_t slot = sent.sync_slot + 1 + uint64_t(write.row - first);
            sim_.run_until([&] { return side_position() >= slot; }, 20 * MS, "row " + std::to_string(write.row));
        }
        if (write.when == readout::HotPixelWrite::When::before && !reset_cycles_.empty()) {
            int cycle = reset_cycles_.front();
            reset_cycles_.pop_front();
            hot_pixel_reset_around(write, cycle);
            continue;
        }
        switch (write.when) {
            case readout::HotPixelWrite::When::reset:   hot_pixel_in_reset(write); break;
            case readout::HotPixelWrite::When::release: hot_pixel_after_release(write); break;
            default:                                    hot_pixel_write(write); break;
        }
    }
}

// A commit ignores HOT_PIXEL_ADDRESS, so it is written with the address left
// as it is.
void Run::hot_pixel_address(uint32_t address) {
    if (address == hot_pixel_register_) return;
    write(REG_HOT_PIXEL_ADDRESS, address);
    hot_pixel_register_ = address;
}

// The write reaches the stripe domain once, with the address and data sent,
// and HOT_PIXEL_STATUS shows it done before the next table write.
bool Run::hot_pixel_accepted(const readout::HotPixelWrite& write, size_t arrivals_before) {
    uint32_t status = 0;
    for (int attempt = 0; attempt < 20 && status != 2; ++attempt) status = read(REG_HOT_PIXEL_STATUS) & 3;
    std::string name = "hot-pixel write of line " + std::to_string(write.line);
    if (status != 2) report.fail(name + ": HOT_PIXEL_STATUS " + std::to_string(status) + ", not done");
    size_t count = hot_pixel_arrivals.size() - arrivals_before;
    bool same = count == 1 && hot_pixel_arrivals.back().address == hot_pixel_register_ &&
                hot_pixel_arrivals.back().data == write.data;
    if (!same) report.fail(name + " reached the stripes " + std::to_string(count) + " times or changed");
    accepted_.push_back({hot_pixel_register_, write.data});
    return same;
}

void Run::hot_pixel_write(const readout::HotPixelWrite& write) {
    bool commit = (write.data >> 16) == 1;
    if (!commit) hot_pixel_address(write.address);
    size_t arrivals = hot_pixel_arrivals.size(), requests = table_requests.size();
    uint64_t sent = sim_.now;
    this->write(REG_HOT_PIXEL_DATA, write.data);
    if (table_requests.size() > requests) data_latencies_.push_back(table_requests[requests].time - sent);
    if (hot_pixel_arrivals.size() > arrivals) arrival_latency_ = int64_t(hot_pixel_arrivals[arrivals].time - sent);
    hot_pixel_accepted(write, arrivals);
}

// Frames open across a reset are not compared, and the stripe frame counter
// starts again from 0.
void Run::stripe_domain_reset_taken() {
    for (auto& frame : sent_)
        if (!frame.closed || frame.sync_time + 100 * US > sim_.now) frame.uncertain = true;
    frame_count_ = 0;
    ++stripe_epoch_;
}

// Refused with status 2 while CONTROL[1] holds the stripe domain, with
// HOT_PIXEL_STATUS unchanged and nothing sent to the stripes, then or later.
void Run::hot_pixel_in_reset(const readout::HotPixelWrite& write) {
    bool commit = (write.data >> 16) == 1;
    this->write(REG_CONTROL, control_ | CONTROL_STRIPE_RESET);
    sim_.run_until([&] { return (read(REG_STATUS) & STATUS_STRIPE_IN_RESET) != 0; }, 100 * US,
                   "STATUS to show the stripe domain in reset");
    uint32_t before = read(REG_HOT_PIXEL_STATUS);
    if (!commit) hot_pixel_address(write.address);
    size_t arrivals = hot_pixel_arrivals.size();
    this->write(REG_HOT_PIXEL_DATA, write.data, readout::STATUS_UNAVAILABLE);
    uint32_t after = read(REG_HOT_PIXEL_STATUS);
    if (after != before)
        report.fail("HOT_PIXEL_STATUS " + std::to_string(before) + " before a write refused in reset, " +
                    std::to_string(after) + " after it");
    sim_.run_for(5 * US);
    if (hot_pixel_arrivals.size() != arrivals)
        report.fail("hot-pixel write of line " + std::to_string(write.line) + " refused in reset reached the stripes");
    this->write(REG_CONTROL, control_);
    stripe_domain_reset_taken();
}

// The bench holds the stripe reset and releases it during the data write, so
// that the register file takes the write in the stated sys_clk cycle after
// stripe_in_reset falls. The release time is corrected from each attempt's
// measured latencies until the write lands in that cycle. A write in reset is
// refused, one in the first cycle may be refused, one from the second cycle on
// is accepted, and a refused write never reaches the stripes.
void Run::hot_pixel_after_release(const readout::HotPixelWrite& write) {
    bool commit = (write.data >> 16) == 1;
    if (!commit) hot_pixel_address(write.address);
    std::string name = "hot-pixel write of line " + std::to_string(write.line);
    int64_t latency = data_latencies_.empty() ? 0 : int64_t(data_latencies_.back());
    int64_t release_delay = 1500 * int64_t(NS);  // from the force release to stripe_in_reset falling, a guess
    int64_t delay = std::max<int64_t>(0, latency - release_delay - (write.cycle - 1) * int64_t(SYS_CLOCK_PERIOD));

    for (int attempt = 0; attempt < 8; ++attempt) {
        sim_.top->force_stripe_hold = 1;
        sim_.run_until([&] { return (read(REG_STATUS) & STATUS_STRIPE_IN_RESET) != 0; }, 100 * US,
                       "STATUS to show the stripe domain in reset");
        sim_.run_for(2 * US);

        size_t arrivals = hot_pixel_arrivals.size(), requests = table_requests.size();
        size_t releases = stripe_releases.size();
        uint64_t sent = sim_.now, released_at = sent + uint64_t(delay);
        sim_.actions.at(released_at, [this] { sim_.top->force_stripe_hold = 0; });
        auto reply = command(readout::REGISTER_WRITE, REG_HOT_PIXEL_DATA, write.data);
        sim_.run_until([&] { return stripe_releases.size() > releases; }, 100 * US, "the stripe reset's release");
        stripe_domain_reset_taken();

        const TableRequest* request = nullptr;
        for (size_t i = requests; i < table_requests.size(); ++i)
            if (table_requests[i].hot_pixel) request = &table_requests[i];
        if (!request || stripe_releases.size() <= releases) {
            report.fail(name + ": no table write or release seen by the bench");
            return;
        }
        int cycle = request->released;
        ++released_writes_[std::min(cycle, 2)];
        report.note(name + ": attempt " + std::to_string(attempt + 1) + " in cycle " + std::to_string(cycle) +
                    " after the release, reply status " + std::to_string(reply.status));

        // outcome against the cycle
        bool refused = reply.status == readout::STATUS_UNAVAILABLE;
        if (refused != !request->accepted)
            report.fail(name + ": reply status " + std::to_string(reply.status) + " but the register file " +
                        (request->accepted ? "accepted" : "refused") + " the write");
        if (cycle == 0 && !refused) report.fail(name + ": accepted while the stripe domain was in reset");
        if (cycle >= 2 && refused)
            report.fail(name + ": refused in cycle " + std::to_string(cycle) + " after the release");
        if (!refused && reply.status != readout::STATUS_DONE)
            report.fail(name + ": reply status " + std::to_string(reply.status));
        if (refused) {
            sim_.run_for(5 * US);
            if (hot_pixel_arrivals.size() != arrivals) report.fail(name + ": refused but reached the stripes");
        } else {
            hot_pixel_accepted(write, arrivals);
        }
        if (cycle == write.cycle) return;

        // next release from the latencies just measured
        int64_t measured_latency = int64_t(request->time - sent);
        int64_t measured_release = int64_t(stripe_releases[releases]) - int64_t(released_at);
        delay = std::max<int64_t>(0, measured_latency - measured_release -
                                         (write.cycle - 1) * int64_t(SYS_CLOCK_PERIOD) + int64_t(NS));
    }
    report.fail(name + ": not placed in cycle " + std::to_string(write.cycle) + " after the release in 8 attempts");
}

// Each write is made with a stripe reset whose first stripe_clk cycle is
// CYCLE cycles after the cycle in which the word reaches the table hold (0 in
// that cycle). A word caught before it arrives never does, so its cycle is
// estimated from the register file's request and the crossing latency of the
// words that did arrive. The force time is corrected from each attempt's
// latencies. The word must reach the stripes once or not at all, a status 2
// means it did, and a cancelled or refused write is repeated as a host would.
void Run::hot_pixel_reset_around(const readout::HotPixelWrite& write, int cycle) {
    bool commit = (write.data >> 16) == 1;
    if (!commit) hot_pixel_address(write.address);
    std::string name = "hot-pixel write of line " + std::to_string(write.line);
    const int64_t period = int64_t(STRIPE_CLOCK_PERIOD);
    int64_t delay = arrival_latency_ + cycle * period - reset_latency_;

    for (int attempt = 0; attempt < 8; ++attempt) {
        size_t arrivals = hot_pixel_arrivals.size(), requests = table_requests.size();
        size_t rises = stripe_reset_rises.size();
        uint64_t sent = sim_.now, forced = sent + uint64_t(std::max<int64_t>(0, delay));
        sim_.actions.at(forced, [this] { sim_.top->force_stripe_hold = 1; });
        auto reply = command(readout::REGISTER_WRITE, REG_HOT_PIXEL_DATA, write.data);
        sim_.run_until([&] { return stripe_reset_rises.size() > rises; }, 100 * US, "the stripe reset");
        sim_.run_for(2 * US);
        sim_.top->force_stripe_hold = 0;
        sim_.run_until([&] { return (read(REG_STATUS) & STATUS_STRIPE_IN_RESET) == 0; }, 100 * US,
                       "STATUS to show the stripe domain out of reset");
        stripe_domain_reset_taken();
        uint32_t status = read(REG_HOT_PIXEL_STATUS) & 3;

        const TableRequest* request = nullptr;
        for (size_t i = requests; i < table_requests.size(); ++i)
            if (table_requests[i].hot_pixel) request = &table_requests[i];
        size_t count = hot_pixel_arrivals.size() - arrivals;
        uint64_t rise = stripe_reset_rises[rises];
        bool refused = reply.status == readout::STATUS_UNAVAILABLE;
        bool exact = count == 1, known = true;
        int landed = 0;
        if (exact) {
            landed = int(stripe_cycles(int64_t(rise) - int64_t(hot_pixel_arrivals[arrivals].time)));
            if (request) request_latency_ = int64_t(hot_pixel_arrivals[arrivals].time - request->time);
        } else if (request && request->accepted && request_latency_) {
            landed = int(stripe_cycles(int64_t(rise) - int64_t(request->time) - request_latency_));
        } else {
            known = false;
        }
        report.note(name + ": attempt " + std::to_string(attempt + 1) + ", stripe reset in cycle " +
                    (known ? std::to_string(landed) : std::string("before the request")) +
                    (exact ? "" : " (estimated)") + ", reply status " + std::to_string(reply.status) +
                    ", HOT_PIXEL_STATUS " + std::to_string(status) + ", reached the stripes " +
                    std::to_string(count) + " times");

        // once or not at all, done only if it arrived, never if refused
        if (count > 1) report.fail(name + ": reached the stripes " + std::to_string(count) + " times");
        if (refused && count) report.fail(name + ": refused but reached the stripes");
        if (!refused && reply.status != readout::STATUS_DONE)
            report.fail(name + ": reply status " + std::to_string(reply.status));
        if (!refused && status != 2 && status != 3)
            report.fail(name + ": HOT_PIXEL_STATUS " + std::to_string(status) + " after the reset");
        if (status == 2 && !refused && count == 0) report.fail(name + ": status 2 but never reached the stripes");
        if (count == 1) {
            const auto& arrived = hot_pixel_arrivals[arrivals];
            if ((!commit && arrived.address != hot_pixel_register_) || arrived.data != write.data)
                report.fail(name + " changed on its way to the stripes");
            accepted_.push_back({hot_pixel_register_, write.data});
        }
        if (refused || status == 3) hot_pixel_write(write);

        bool placed = known && landed == cycle && exact == (cycle >= 0);
        if (placed) return;

        // next force time from the latencies just measured
        reset_latency_ = int64_t(rise) - int64_t(forced);
        if (exact) arrival_latency_ = int64_t(hot_pixel_arrivals[arrivals].time - sent);
        else if (request && request_latency_) arrival_latency_ = int64_t(request->time - sent) + request_latency_;
        delay = arrival_latency_ + cycle * period - reset_latency_;
    }
    report.fail(name + ": stripe reset not placed in cycle " + std::to_string(cycle) + " in 8 attempts");
}

// rows of the open frame queued ahead, so a frame sync queued next is far
// enough away to place a write against it
void Run::continue_open_frame(int rows) {
    if (open_frame_ < 0 || !sim_.schedule.pending.empty()) return;
    for (int r = 0; r < rows && next_row_ < filler_rows_; ++r) {
        queue_row(open_frame_, filler_row(uint16_t(next_row_++)));
    }
}

// list_half and pending from the words issued and the frame starts so far
int Run::live_half(bool& pending) const {
    int half = 0;
    pending = false;
    size_t issue = 0, start = 0;
    while (issue < hot_pixel_issues.size() || start < frame_starts.size()) {
        bool word = start >= frame_starts.size() ||
                    (issue < hot_pixel_issues.size() && hot_pixel_issues[issue].time < frame_starts[start]);
        if (word) {
            uint32_t data = hot_pixel_issues[issue++].data;
            if ((data >> 16) != 1)           pending = false;
            else if (int(data & 1) != half)  pending = true;
        } else {
            ++start;
            if (pending) half ^= 1;
            pending = false;
        }
    }
    return half;
}

// A commit naming the shadow half is written so that the table hold issues
// it the stated number of stripe_clk cycles before the frame start of the
// frame just queued. The time is predicted from the row time, the latency
// from the previous frame's sync to its frame start and that of the last list
// word. A commit that lands elsewhere is still compared, and the next attempt
// goes to the second background frame after it, so that a swap it left
// pending is taken first.
void Run::place_commit() {
    int cycles = placed_cycles_;
    placed_cycles_ = -1;
    std::string name = "commit of line " + std::to_string(placed_line_);
    const int64_t period = int64_t(STRIPE_CLOCK_PERIOD);
    int64_t start_error = 0, issue_delay = 2 * period;

    for (int attempt = 0; attempt < 8; ++attempt) {
        size_t target = sent_.size() - 1;
        uint64_t slot = sent_[target].sync_slot;

        // latency from a frame sync to its frame start
        int64_t sync_latency = -1;
        for (size_t f = target; f-- > 0 && sync_latency < 0;) {
            if (!sent_[f].sync_time) continue;
            for (uint64_t start : frame_starts)
                if (start > sent_[f].sync_time) {
                    sync_latency = int64_t(start - sent_[f].sync_time);
                    break;
                }
        }
        if (sync_latency < 0 || sync_latency > int64_t(20 * US)) {
            report.fail(name + ": no frame start measured before it");
            return;
        }

        if (side_position() + 3 >= slot) {
            report.fail(name + ": the frame sync is too close to place the commit");
            return;
        }
        sim_.run_until([&] { return side_position() + 3 >= slot; }, 20 * MS, "the rows before a placed commit");
        uint64_t first = sim_.now;
        sim_.run_until([&] { return side_position() + 2 >= slot; }, 20 * MS, "the rows before a placed commit");
        int64_t row_time = int64_t(sim_.now - first);
        int64_t start = int64_t(sim_.now) + 2 * row_time + sync_latency + start_error;
        int64_t send  = start - cycles * period - issue_delay - arrival_latency_;
        if (send < int64_t(sim_.now)) {
            report.fail(name + ": the frame sync is too close to place the commit");
            return;
        }
        sim_.run_for(uint64_t(send) - sim_.now);

        bool pending = false;
        int half = live_half(pending);
        readout::HotPixelWrite commit;
        commit.data = 0x10000u | uint32_t(1 - half);
        commit.line = placed_line_;
        size_t arrivals = hot_pixel_arrivals.size(), issues = hot_pixel_issues.size();
        uint64_t sent = sim_.now;
        write(REG_HOT_PIXEL_DATA, commit.data);
        hot_pixel_accepted(commit, arrivals);
        placed_arrivals_.insert(arrivals);
        if (hot_pixel_arrivals.size() > arrivals)
            arrival_latency_ = int64_t(hot_pixel_arrivals[arrivals].time - sent);

        // where it landed against the frame start
        sim_.run_until([&] {
            return hot_pixel_issues.size() > issues && sent_[target].sync_time &&
                   std::any_of(frame_starts.begin(), frame_starts.end(),
                               [&](uint64_t t) { return t > sent_[target].sync_time; });
        }, 200 * US, "the placed commit and its frame start");
        uint64_t frame_start = 0;
        for (uint64_t t : frame_starts)
            if (t > sent_[target].sync_time) {
                frame_start = t;
                break;
            }
        int64_t landed = stripe_cycles(int64_t(frame_start) - int64_t(hot_pixel_issues[issues].time));
        report.note(name + ": attempt " + std::to_string(attempt + 1) + " naming half " + std::to_string(1 - half) +
                    (pending ? " with a swap pending" : "") + ", issued " + std::to_string(landed) +
                    " cycles before the frame start");
        if (landed == cycles && !pending) return;

        // corrections for the next attempt
        start_error += int64_t(frame_start) - start;
        if (hot_pixel_arrivals.size() > arrivals)
            issue_delay = int64_t(hot_pixel_issues[issues].time - hot_pixel_arrivals[arrivals].time);

        queue_background_frame(16);
        queue_background_frame(16);
    }
    report.fail(name + ": not issued " + std::to_string(cycles) + " cycles before a frame start in 8 attempts");
}

// The model's tables follow the writes as the table hold issued them and the
// frame starts as the pipeline took them. No case is built for a write that
// arrives within 2 us of a frame start, unless the bench placed it there.
void Run::hot_pixel_tables() {
    readout::HotPixelTables tables;
    size_t arrival = 0, start = 0;
#ifdef TB_NETLIST
    // a netlist has no frame_start to watch, so the frame syncs stand in
    const bool netlist = true;
#else
    const bool netlist = false;
#endif
    // Each word is taken at its issue by the table hold, which the final check
    // pairs with its arrival. Only a placed write may arrive near a frame start.
    struct Applied {
        HotPixelArrival arrival;
        uint64_t        issue;
        bool            placed;
    };
    std::vector<Applied> arrivals;
    for (size_t i = 0; i < hot_pixel_arrivals.size(); ++i)
        arrivals.push_back({hot_pixel_arrivals[i],
                            i < hot_pixel_issues.size() ? hot_pixel_issues[i].time : hot_pixel_arrivals[i].time,
                            placed_arrivals_.count(i) != 0});
    if (plant("hot_pixel")) {
        for (size_t i = arrivals.size(); i-- > 0;)
            if ((arrivals[i].arrival.data >> 16) != 1) {
                arrivals.erase(arrivals.begin() + long(i));
                break;
            }
    }
    for (size_t f = 0; f < sent_.size(); ++f) {
        const SentFrame& frame = sent_[f];
        if (frame.sync_time == 0 || frame.skipped) continue;
        uint64_t next_sync = NEVER;
        for (size_t g = f + 1; g < sent_.size(); ++g)
            if (sent_[g].sync_time) {
                next_sync = sent_[g].sync_time;
                break;
            }
        uint64_t began = frame.sync_time;
        if (!netlist) {
            while (start < frame_starts.size() && frame_starts[start] <= frame.sync_time) ++start;
            if (start >= frame_starts.size() || frame_starts[start] >= next_sync) continue;
            began = frame_starts[start++];
        }

        for (; arrival < arrivals.size() && arrivals[arrival].issue < began; ++arrival) {
            const auto& word = arrivals[arrival];
            if (!word.placed && word.arrival.time + 2 * US > began)
                report.fail("hot-pixel write reached the stripes " +
                            std::to_string((began - word.arrival.time) / NS) + " ns before a frame start");
            tables.write(word.arrival.address, word.arrival.data);
        }
        if (arrival < arrivals.size() && !arrivals[arrival].placed && arrivals[arrival].arrival.time < began + 2 * US)
            report.fail("hot-pixel write reached the stripes " +
                        std::to_string((arrivals[arrival].arrival.time - began) / NS) + " ns after a frame start");
        tables_before_[f] = tables;
        sent_[f].start_time = began;
        tables.frame_start();
    }
}

// Every write the register bridge accepted reached the stripes once and in
// order, and none refused reached them later.
void Run::hot_pixel_final_check() {
    bool same = accepted_.size() == hot_pixel_arrivals.size();
    for (size_t i = 0; same && i < accepted_.size(); ++i)
        same = accepted_[i].address == hot_pixel_arrivals[i].address && accepted_[i].data == hot_pixel_arrivals[i].data;
    if (!same)
        report.fail(std::to_string(hot_pixel_arrivals.size()) + " hot-pixel writes reached the stripes, " +
                    std::to_string(accepted_.size()) + " were accepted");

#ifndef TB_NETLIST
    // the table hold issues every word once, in order and unchanged, within 1.5 us
    bool issued = hot_pixel_issues.size() == hot_pixel_arrivals.size();
    for (size_t i = 0; issued && i < hot_pixel_issues.size(); ++i) {
        const auto& arrival = hot_pixel_arrivals[i];
        const auto& issue   = hot_pixel_issues[i];
        bool commit = (arrival.data >> 16) == 1;
        issued = issue.data == arrival.data && (commit || issue.address == (arrival.address & 0x7FF)) &&
                 issue.time > arrival.time && issue.time - arrival.time <= 1500 * NS;
    }
    if (!issued)
        report.fail(std::to_string(hot_pixel_issues.size()) + " hot-pixel words issued by the table hold, " +
                    std::to_string(hot_pixel_arrivals.size()) + " reached it, not once each in order within 1.5 us");
#endif
    for (const auto& write : spec_.model.hot_pixel_writes)
        if (write.when == readout::HotPixelWrite::When::release && released_writes_[std::min(write.cycle, 2)] == 0)
            report.fail("no hot-pixel write landed in cycle " + std::to_string(write.cycle) + " after a release");
    if (!spec_.model.hot_pixel_writes.empty())
        report.note(std::to_string(accepted_.size()) + " hot-pixel writes reached the stripes, writes after a release " +
                    "in reset " + std::to_string(released_writes_[0]) + ", first cycle " +
                    std::to_string(released_writes_[1]) + ", later " + std::to_string(released_writes_[2]));
}

readout::FrameResult Run::expected_result(size_t sent, const readout::SensorFrame& input) {
    auto found = tables_before_.find(sent);
    if (found == tables_before_.end()) {
        report.fail("frame " + std::to_string(input.number) + ": compared, but the bench saw no frame start for it");
        readout::HotPixelTables empty;
        return readout::process_frame(input, sent_[sent].settings, empty);
    }
    readout::HotPixelTables tables = found->second;
    return readout::process_frame(input, sent_[sent].settings, tables);
}

// =============================================================================
// Comparison
// =============================================================================

struct TappedFrame {
    std::vector<readout::ElectronRecord> records;
    readout::MarkerWords                 marker{};
    int                                  epoch = 0;
    uint64_t                             time = 0;
    uint64_t                             first_time = 0;
};

// Every record taken before a marker carries that marker's frame number, and
// a dropped frame carries none. A stripe reset may lose a marker in the
// stripe-to-sys FIFO, so a frame whose words span one is left out.
void Run::frame_number_check(const std::vector<TappedFrame>& frames) {
    for (const auto& frame : frames) {
        if (frame.records.empty()) continue;
        if (std::any_of(stripe_reset_rises.begin(), stripe_reset_rises.end(),
                        [&](uint64_t t) { return t >= frame.first_time && t <= frame.time; }))
            continue;
        auto     marker = readout::unpack_marker(frame.marker);
        uint16_t number = uint16_t(marker.frame_number & 0xFFF);
        std::string name = "frame " + std::to_string(marker.frame_number);
        std::map<uint16_t, int> foreign;
        for (const auto& record : frame.records) {
            uint16_t carried = record.frame;
            if (plant("frame_number") && &record == &frame.records.front()) carried ^= 1;
            if (carried != number) ++foreign[carried];
        }
        for (const auto& entry : foreign)
            report.fail(name + ": " + std::to_string(entry.second) + " of its " + std::to_string(frame.records.size()) +
                        " records carry frame number " + std::to_string(entry.first));
        if (marker.dropped)
            report.fail(name + ": dropped, but " + std::to_string(frame.records.size()) + " records came before its marker");
    }
}

// With acquire cleared for some frames, the markers that reached the variant
// core must be those of the frames sent with acquire set, in order, and none
// of a skipped frame.
void Run::acquire_check(const std::vector<uint32_t>& started) {
    bool any_skipped = std::any_of(sent_.begin(), sent_.end(), [](const SentFrame& f) { return f.skipped; });
    if (!any_skipped) return;
    if (stripe_epoch_ != 0 || sys_reset_times.size() > 1) {
        report.fail("acquire check: frames were skipped in a case with a reset, which the check does not cover");
        return;
    }
    std::vector<uint32_t> expected;
    for (const auto& frame : sent_)
        if (frame.closed && !frame.skipped) expected.push_back(frame.frame.number);
    if (plant("acquire") && !expected.empty()) expected.erase(expected.begin());
    if (std::find_if(sent_.begin(), sent_.end(), [](const SentFrame& f) { return f.uncertain && !f.skipped; }) !=
        sent_.end()) {
        report.fail("acquire check: the case has uncertain frames, which the check does not cover");
        return;
    }
    if (started != expected) {
        report.fail("acquire check: " + std::to_string(started.size()) + " frames reached the variant core, " +
                    std::to_string(expected.size()) + " were sent with acquire set");
        for (size_t i = 0; i < std::max(started.size(), expected.size()) && i < 8; ++i)
            report.note("  frame " + std::to_string(i) + ": marker " +
                        (i < started.size() ? std::to_string(started[i]) : std::string("none")) + ", sent " +
                        (i < expected.size() ? std::to_string(expected[i]) : std::string("none")));
    }
    int skipped = int(std::count_if(sent_.begin(), sent_.end(), [](const SentFrame& f) { return f.skipped; }));
    report.note(std::to_string(skipped) + " frames sent with acquire clear, " + std::to_string(expected.size()) +
                " frames started and closed");
}

// A frame with timing losses may lose blobs. Every record taken is the
// model's, or stands in for a lost blob measured without its overwritten
// pixels, and every blob of the model that did not come (record or oversized
// count) is counted in the fields of the losses allowed: pixel ring overflows,
// fragment table overflows or both. The electrons and blobs with k above 1
// must be those of the records taken, and every other field the model's.
void Run::loss_check(unsigned allowed, const std::string& name, const std::vector<readout::ElectronRecord>& records,
                     const readout::FrameResult& result, const readout::MarkerWords& marker) {
    std::vector<uint64_t> taken, model, missing, extra;
    for (const auto& record : records) taken.push_back(readout::pack_record(record));
    for (const auto& record : result.records) model.push_back(readout::pack_record(record));
    if (!taken.empty() && plant("losses")) taken.erase(taken.begin());
    std::sort(taken.begin(), taken.end());
    std::sort(model.begin(), model.end());
    std::set_difference(model.begin(), model.end(), taken.begin(), taken.end(), std::back_inserter(missing));
    std::set_difference(taken.begin(), taken.end(), model.begin(), model.end(), std::back_inserter(extra));

    auto got  = readout::unpack_marker(marker);
    auto want = result.marker;
    uint64_t model_oversized = want.oversized_blobs;
    uint64_t electrons = 0, multiple = 0;
    for (uint64_t word : taken) {
        auto record = readout::unpack_record(word);
        electrons += record.multiplicity;
        multiple  += record.multiplicity > 1;
    }
    uint64_t oversized_lost = want.oversized_blobs > got.oversized_blobs ? want.oversized_blobs - got.oversized_blobs : 0;
    uint64_t lost    = missing.size() + oversized_lost;
    uint64_t counted = (allowed & LOSS_RING ? got.ring_overflows : 0) +
                       (allowed & LOSS_FRAGMENT ? got.fragment_overflows : 0);

    if (extra.size() > missing.size())
        report.fail(name + ": " + std::to_string(extra.size()) + " records not in the model for " +
                    std::to_string(missing.size()) + " missing");
    if (got.oversized_blobs > want.oversized_blobs)
        report.fail(name + ": " + std::to_string(got.oversized_blobs) + " oversized blobs, the model gives " +
                    std::to_string(want.oversized_blobs));
    if (counted < lost)
        report.fail(name + ": " + std::to_string(lost) + " blobs of the model lost, " + std::to_string(counted) +
                    " counted as the losses allowed");
    if (got.electrons != electrons || got.multiple_blobs != multiple)
        report.fail(name + ": marker counts " + std::to_string(got.electrons) + " electrons and " +
                    std::to_string(got.multiple_blobs) + " blobs with k above 1, the records taken give " +
                    std::to_string(electrons) + " and " + std::to_string(multiple));

    // the remaining fields as the model gives them
    want.electrons       = got.electrons;
    want.multiple_blobs  = got.multiple_blobs;
    want.oversized_blobs = got.oversized_blobs;
    if (allowed & LOSS_RING)     want.ring_overflows     = got.ring_overflows;
    if (allowed & LOSS_FRAGMENT) want.fragment_overflows = got.fragment_overflows;
    auto expected = readout::pack_marker(want);
    for (int i : {0, 3, 4, 5, 6, 7})
        if (marker[size_t(i)] != expected[size_t(i)])
            report.fail(name + ": pipeline marker word " + std::to_string(i) + " " + hex(marker[size_t(i)]) +
                        ", model " + hex(expected[size_t(i)]));
    report.note(name + ": " + std::to_string(taken.size()) + " records of the model's " + std::to_string(model.size()) +
                ", " + std::to_string(got.ring_overflows) + " pixel ring and " + std::to_string(got.fragment_overflows) +
                " fragment table overflows, " + std::to_string(got.oversized_blobs) + " oversized of " +
                std::to_string(model_oversized));
}

// The sort holds the oldest frame whose marker is not yet written and the
// three after it. A frame may be reported not held only if the marker of the
// frame four before it was not written by its frame start, and must be held
// otherwise. The bench sees the frame start on the stripe bus and the marker
// at the sort's output, so each side of the rule gets 250 ns for the sort's
// input and output stages.
void Run::hold_check(size_t sent, bool not_held, const std::string& name) {
    const SentFrame& frame = sent_[sent];
    if (!frame.start_time) {
        report.fail(name + ": no frame start seen for the hold check");
        return;
    }
    uint64_t written = 0;
    if (frame.frame.number >= 4) {
        const SentFrame* earlier = nullptr;
        for (const auto& candidate : sent_)
            if (candidate.frame.number == frame.frame.number - 4 && candidate.stripe_epoch == frame.stripe_epoch &&
                !candidate.skipped && candidate.sync_time && candidate.sync_time < frame.sync_time)
                earlier = &candidate;
        if (earlier) {
            written = NEVER;
            for (const auto& marker : sorted_markers)
                if (marker.first == earlier->frame.number && marker.second > earlier->sync_time) {
                    written = marker.second;
                    break;
                }
        }
    }
    const uint64_t margin = 250 * NS;
    std::string state = not_held ? ": not held" : ": held";
    if (written == 0) {
        if (not_held) report.fail(name + ": marked not held with fewer than four frames before it");
        report.note(name + state + ", fewer than four frames before it");
        return;
    }
    std::string earlier = ", the marker of frame " + std::to_string(frame.frame.number - 4);
    std::string when = written == NEVER             ? " was never written"
                       : written < frame.start_time ? " was written " + std::to_string((frame.start_time - written) / NS) +
                                                          " ns before its frame start"
                                                    : " was written " + std::to_string((written - frame.start_time) / NS) +
                                                          " ns after its frame start";
    if (not_held && written != NEVER && written + margin < frame.start_time)
        report.fail(name + ": marked not held" + earlier + when);
    else if (!not_held && (written == NEVER || written > frame.start_time + margin))
        report.fail(name + ": held as a fifth frame in flight" + earlier + when);
    else
        report.note(name + state + earlier + when);
}

// A frame's last lookup in the frame table comes as the variant core takes its
// marker's last word, so the frame starts seen by then show how late that
// lookup came. The table covers 63 starts after the frame's own.
void Run::lookup_lag(const std::vector<TappedFrame>& frames) {
    long     worst = -1;
    uint32_t worst_frame = 0;
    for (const auto& frame : frames) {
        uint32_t number = readout::unpack_marker(frame.marker).frame_number;
        const SentFrame* sent = nullptr;
        for (const auto& candidate : sent_)
            if (candidate.frame.number == number && candidate.start_time && candidate.start_time < frame.time)
                sent = &candidate;
        if (!sent) continue;
        auto first = std::upper_bound(frame_starts.begin(), frame_starts.end(), sent->start_time);
        auto last  = std::upper_bound(frame_starts.begin(), frame_starts.end(), frame.time);
        if (long(last - first) > worst) {
            worst       = long(last - first);
            worst_frame = number;
        }
    }
    if (worst < 0) {
        if (lookup_lag_limit_ >= 0) report.fail("lookup_lag: no marker of a started frame reached the variant core");
        return;
    }
    std::string text = "frame " + std::to_string(worst_frame) + ": marker taken " + std::to_string(worst) +
                       " frame starts after its own, the most of the run";
    if (lookup_lag_limit_ >= 0 && worst > lookup_lag_limit_)
        report.fail(text + ", the case allows " + std::to_string(lookup_lag_limit_));
    else
        report.note(text);
}

void Run::compare() {
    hot_pixel_tables();
    hot_pixel_final_check();

    // -- group the tapped stream by marker
    std::vector<TappedFrame> frames;
    TappedFrame building;
    int index_expected = 0;
    uint64_t marker_start = 0;
    size_t   marker_records = 0;  // records taken before the marker's word 0
    for (const auto& word : tapped) {
        if (word.epoch != building.epoch) {
            building = TappedFrame{};
            building.epoch = word.epoch;
            index_expected = 0;
        }
        if (!building.first_time) building.first_time = word.time;
        if (!readout::is_marker_word(word.data)) {
            building.records.push_back(readout::unpack_record(word.data));
            continue;
        }
        int index = readout::marker_index(word.data);

        // A stripe reset empties the stripe-to-sys FIFO, so a marker begun
        // before it may end there. Its words and records are left out, and
        // records taken after its word 0 go to the next marker. Words past
        // the FIFO's read side can still be taken after the reset.
        bool cut = index == 0 && index != index_expected &&
                   std::any_of(stripe_reset_rises.begin(), stripe_reset_rises.end(),
                               [&](uint64_t t) { return t + 200 * NS > marker_start && t <= word.time; });
        if (cut) {
            report.note("marker of frame " +
                        std::to_string(readout::get_field(readout::marker_word_payload(building.marker[0]), 4, 32)) +
                        " cut after word " + std::to_string(index_expected - 1) + " by a stripe reset");
            building.records.erase(building.records.begin(), building.records.begin() + long(marker_records));
            building.marker     = readout::MarkerWords{};
            building.first_time = marker_start;
            index_expected      = 0;
        }
        if (index != index_expected)
            report.fail("marker word " + std::to_string(index) + " out of order, word " + std::to_string(index_expected) +
                        " due, at " + std::to_string(word.time / NS) + " ns");
        if (index == 0) {
            marker_start   = word.time;
            marker_records = building.records.size();
        }
        index_expected = index + 1;
        if (index >= 0 && index < readout::MARKER_WORDS) building.marker[size_t(index)] = word.data;
        if (index == readout::MARKER_WORDS - 1) {
            building.time     = word.time;
            frames.push_back(building);
            building = TappedFrame{};
            building.epoch = word.epoch;
            index_expected = 0;
        }
    }

    frame_number_check(frames);
    lookup_lag(frames);

    // -- markers in frame order, every frame once
    if (markers_in_order_) {
        for (size_t i = 0; i < frames.size(); ++i) {
            uint32_t number = readout::unpack_marker(frames[i].marker).frame_number;
            uint32_t want   = i == 0 ? 0 : readout::unpack_marker(frames[i - 1].marker).frame_number + 1;
            if (number != want) {
                report.fail("marker of frame " + std::to_string(number) + " where frame " + std::to_string(want) +
                            " was due");
                break;
            }
        }
    }

#ifdef TB_NETLIST
    // A netlist has no partition ports to watch, so the variant reference is
    // fed with the model's records of the frames as sent.
    frames.clear();
    for (const auto& frame : sent_) {
        if (!frame.closed || frame.uncertain || frame.skipped) continue;
        auto result = expected_result(size_t(&frame - sent_.data()), frame.frame);
        TappedFrame model;
        model.records = result.records;
        model.marker  = readout::pack_marker(result.marker);
        model.epoch   = 1;
        model.time    = frame.sync_time + 1;
        frames.push_back(model);
    }
#else
    // -- pipeline against the model, frame by frame
    // A stripe reset numbers frames from 0 again, so a sent frame takes the
    // first marker of its number that came after its frame sync.
    std::multimap<uint32_t, const TappedFrame*> by_number;
    for (const auto& frame : frames) {
        auto marker = readout::unpack_marker(frame.marker);
        by_number.emplace(marker.frame_number, &frame);
    }
    auto marker_after = [&](const SentFrame& sent) {
        auto range = by_number.equal_range(sent.frame.number);
        for (auto it = range.first; it != range.second; ++it)
            if (it->second->time > sent.sync_time) return it;
        return by_number.end();
    };
    int compared = 0;
    for (auto& frame : sent_) {
        if (!frame.closed) continue;
        if (frame.uncertain || frame.skipped) continue;
        readout::SensorFrame input = frame.frame;
        if (input.status.partial) {
            auto& rows = input.rows;
            rows.erase(std::remove_if(rows.begin(), rows.end(),
                                      [&](const readout::SensorRow& row) { return row.number >= input.status.first_lost_row; }),
                       rows.end());
        }
        auto result = expected_result(size_t(&frame - sent_.data()), input);
        if (!result.records.empty() && plant("record")) result.records[0].x_q2 ^= 1;
        auto found = marker_after(frame);
        std::string name = "frame " + std::to_string(frame.frame.number);
        if (found == by_number.end()) {
            report.fail(name + ": no marker reached the variant core");
            continue;
        }
        ++compared;

        // A frame the sort did not hold carries no record, count or flag.
        size_t index = size_t(&frame - sent_.data());
        bool not_held = (found->second->marker[6] & MARKER_NOT_HELD) != 0;
        if (frame.hold_by_timing || not_held) hold_check(index, not_held, name);
        if (frame.hold_by_timing && not_held) {
            not_held_.insert(index);
            result.records.clear();
            result.marker = readout::FrameMarker{};
            result.marker.frame_number = frame.frame.number;
            input.status = readout::FrameStatus{};
        }

        auto records = found->second->records;
        readout::sort_records(records);
        // A frame not held carries no count, so it is compared as one.
        if (frame.losses && !not_held_.count(index)) {
            loss_check(frame.losses, name, records, result, found->second->marker);
            continue;
        }
        if (records != result.records) {
            report.fail(name + ": records differ from the model (" + std::to_string(records.size()) +
                        " records, model " + std::to_string(result.records.size()) + ")");
            size_t shown = 0;
            for (size_t i = 0; i < std::max(records.size(), result.records.size()) && shown < 6; ++i) {
                uint64_t got  = i < records.size() ? readout::pack_record(records[i]) : 0;
                uint64_t want = i < result.records.size() ? readout::pack_record(result.records[i]) : 0;
                if (got != want) {
                    report.note("  record " + std::to_string(i) + " " + hex(got) + " model " + hex(want));
                    ++shown;
                }
            }
        }
        auto expected = readout::pack_marker(result.marker);
        if (input.status.partial && input.status.first_lost_row > 0) {
            // A stopped clock takes the row in the receiver's pipeline with it,
            // so the first lost row may be one lower than the stop.
            auto earlier = result.marker;
            earlier.first_lost_row = uint16_t(input.status.first_lost_row - 1);
            auto alternative = readout::pack_marker(earlier);
            if (found->second->marker[3] == alternative[3]) {
                expected[3] = alternative[3];
                report.note(name + ": first lost row one below the stop");
            }
        }
        if (not_held_.count(index)) expected[6] |= MARKER_NOT_HELD;
        if (plant("list_half")) expected[6] ^= 1;
        for (int i : {0, 3, 4, 5, 6, 7})
            if (found->second->marker[size_t(i)] != expected[size_t(i)])
                report.fail(name + ": pipeline marker word " + std::to_string(i) + " " +
                         hex(found->second->marker[size_t(i)]) + ", model " + hex(expected[size_t(i)]));
    }
    report.note(std::to_string(compared) + " frames compared with the model");

    std::vector<uint32_t> started;
    for (const auto& frame : frames) started.push_back(readout::unpack_marker(frame.marker).frame_number);
    acquire_check(started);

#endif

    if (event_image_) {
        compare_events(frames);
        return;
    }

    // -- packets by type
    std::vector<const DataPacket*> markers, fractions;
    for (const auto& packet : sim_.host->packets) {
        if (packet.header.type == readout::PACKET_MARKER) markers.push_back(&packet);
        else if (packet.header.type == readout::PACKET_FRACTION) fractions.push_back(&packet);
        else report.fail("data packet of type " + std::to_string(packet.header.type));
    }

    // -- number of the first fraction, where the case sets it
    if (first_fraction_ >= 0) {
        if (fractions.empty())
            report.fail("the case was built for a first fraction " + std::to_string(first_fraction_) + " and none came");
        else if (fractions.front()->header.arg0 != uint32_t(first_fraction_))
            report.fail("first fraction " + std::to_string(fractions.front()->header.arg0) + ", the case expects " +
                        std::to_string(first_fraction_));
    }

    // -- timestamp and scan position of every marker packet
    const SentFrame* previous = nullptr;
    uint64_t previous_timestamp = 0;
    for (const DataPacket* packet : markers) {
        if (packet->payload.size() != 72 || packet->header.arg1 != 0 || packet->header.flags != 0) {
            report.fail("marker packet of frame " + std::to_string(packet->header.arg0) + " has a wrong size or header");
            continue;
        }
        readout::MarkerWords words{};
        for (int i = 0; i < 9; ++i) words[size_t(i)] = readout::get_be(packet->payload.data() + 8 * i, 8);
        auto marker = readout::unpack_marker(words);
        const SentFrame* frame = nullptr;
        for (const auto& candidate : sent_)
            if (candidate.frame.number == marker.frame_number && candidate.sync_time && candidate.sync_time < packet->time)
                frame = &candidate;
        if (!frame) {
            report.fail("marker packet of frame " + std::to_string(marker.frame_number) + " that was never sent");
            continue;
        }
        if (plant("scan")) ++marker.scan;
        std::string strobes;
        if (!scan_matches(*frame, marker.scan, strobes))
            report.fail("frame " + std::to_string(marker.frame_number) + ": scan position " +
                        std::to_string(marker.scan) + ", strobes sent by its start " + strobes);
        timestamp_check(*frame, marker, packet->time, "frame " + std::to_string(marker.frame_number));
        bool same_run = previous && previous->sync_time < frame->sync_time &&
                        std::none_of(sys_reset_times.begin(), sys_reset_times.end(),
                                     [&](uint64_t t) { return t > previous->sync_time && t < packet->time; });
        if (same_run) {
            double sensor = double(frame->sync_time - previous->sync_time) / 8000.0;
            if (plant("timestamp")) sensor += 1000.0;
            double device = double(marker.timestamp) - double(previous_timestamp);
            if (std::fabs(sensor - device) > 400.0)
                report.fail("frame " + std::to_string(marker.frame_number) + ": timestamp step " +
                            std::to_string(int64_t(device)) + " ticks, frame syncs " + std::to_string(int64_t(sensor)) +
                            " ticks apart");
        }
        previous = frame;
        previous_timestamp = marker.timestamp;
    }

    // -- variant core against the model, fed with the words it took
    // Fraction starts come from the packets and the FRACTION register, so a
    // held swap lengthens the reference fraction as the specification allows,
    // and a fraction is never shorter than FRAMES_PER_FRACTION.
    auto epoch_at = [&](uint64_t time) {
        return int(std::count_if(sys_reset_times.begin(), sys_reset_times.end(), [&](uint64_t t) { return t <= time; }));
    };
    std::map<int, std::vector<uint32_t>> starts_by_epoch;
    for (const DataPacket* packet : fractions) {
        auto& list = starts_by_epoch[epoch_at(packet->time)];
        if (list.empty() || list.back() != packet->header.arg0) list.push_back(packet->header.arg0);
    }
    starts_by_epoch[sys_epoch].push_back(fraction_register_);

    struct Expected {
        readout::Packet packet;
        int             epoch;
        uint64_t        taken;
    };
    std::vector<Expected> expected_markers, expected_fractions;
    int held = 0;
    int epoch = -1;
    size_t frame_in_epoch = 0;
    int idle = 0;
    uint32_t marker_sequence = 0, fraction_sequence = 0, fraction_frames = 0;
    unsigned bank = 0;
    readout::Fraction fraction;
    std::vector<uint16_t> counts;
    size_t marker_cursor = 0;
    const int per_fraction = std::max(frames_per_fraction_, 1);

    for (size_t f = 0; f < frames.size(); ++f) {
        const auto& frame = frames[f];
        if (frame.epoch != epoch) {
            epoch = frame.epoch;
            frame_in_epoch = 0;
            // frames begun while the banks were cleared are dropped whole
            std::vector<size_t> frame_words;
            for (size_t g = f; g < frames.size() && frames[g].epoch == epoch; ++g)
                frame_words.push_back(frames[g].records.size() + readout::MARKER_WORDS);
            auto clear_words = std::count_if(tapped.begin(), tapped.end(), [&](const TappedWord& word) {
                return word.epoch == epoch && word.clearing;
            });
            idle = readout::frames_begun_in_clear(frame_words, uint64_t(clear_words));
            marker_sequence = fraction_sequence = fraction_frames = 0;
            bank = 0;
            counts.assign(size_t(TB_FRACTION_LINES) * readout::FRACTION_SIZE, 0);
            held = 0;
        }
        bool active = frame_in_epoch >= size_t(idle);
        ++frame_in_epoch;
        auto marker = readout::unpack_marker(frame.marker);
        if (active && fraction_frames == 0) fraction.number = marker.frame_number;

        uint64_t drops = 0, saturations = 0;
        for (const auto& record : frame.records) {
            if (record.multiplicity == 0) continue;
            unsigned x = readout::fraction_x(record), y = readout::fraction_y(record);
            if (!active || y >= unsigned(TB_FRACTION_LINES)) {
                drops += record.multiplicity;
                continue;
            }
            uint16_t& count = counts[size_t(y) * readout::FRACTION_SIZE + x];
            unsigned sum = count + record.multiplicity;
            if (sum > unsigned(readout::FRACTION_COUNT_MAX)) {
                saturations += sum - readout::FRACTION_COUNT_MAX;
                sum = readout::FRACTION_COUNT_MAX;
            }
            count = uint16_t(sum);
        }

        // timestamp and scan position are checked above and taken as sent
        const DataPacket* packet = nullptr;
        for (size_t m = marker_cursor; m < markers.size(); ++m)
            if (markers[m]->header.arg0 == marker.frame_number && markers[m]->time > frame.time) {
                packet = markers[m];
                marker_cursor = m + 1;
                break;
            }
        uint64_t timestamp = 0;
        uint16_t scan = 0;
        if (packet && packet->payload.size() == 72) {
            readout::MarkerWords words{};
            for (int i = 0; i < 9; ++i) words[size_t(i)] = readout::get_be(packet->payload.data() + 8 * i, 8);
            auto sent = readout::unpack_marker(words);
            timestamp = sent.timestamp;
            scan      = sent.scan;
        }
        readout::FrameMarker filled = marker;
        readout::fill_variant_fields(filled, timestamp, scan, drops, saturations);
        auto want = readout::marker_packet(readout::pack_marker(filled), filled.frame_number, marker_sequence++);
        if (frame.marker[6] & MARKER_NOT_HELD) want.payload[8 * 6 + 7] |= uint8_t(MARKER_NOT_HELD);
        if (plant("marker")) want.payload[8 * 3 + 7] ^= 1;

        bool cut = std::any_of(sys_reset_times.begin(), sys_reset_times.end(),
                               [&](uint64_t t) { return t > frame.time && t < frame.time + 40 * US; });
        if (!packet) {
            if (!cut) report.fail("frame " + std::to_string(marker.frame_number) + ": no marker packet");
        } else if (packet->payload != want.payload || packet->header.sequence != want.header.sequence) {
            report.fail("frame " + std::to_string(marker.frame_number) + ": marker packet differs from the model");
            for (int i = 0; i < 9; ++i) {
                uint64_t a = readout::get_be(packet->payload.data() + 8 * i, 8);
                uint64_t b = readout::get_be(want.payload.data() + 8 * i, 8);
                if (a != b) report.note("  word " + std::to_string(i) + " " + hex(a) + " model " + hex(b));
            }
        }

        if (!active) continue;
        ++fraction_frames;
        if (fraction_frames < uint32_t(frame.time > last_fraction_time_ ? 0xFFFF : per_fraction)) continue;

        // The swap is held while the next start is not the next frame. The
        // fraction that the FRACTION register shows at the end never ended.
        const auto& starts = starts_by_epoch[epoch];
        auto current_start = std::find(starts.begin(), starts.end(), fraction.number);
        bool still_open = epoch == sys_epoch && current_start != starts.end() && current_start + 1 == starts.end();
        bool known      = current_start != starts.end() && current_start + 1 != starts.end() && !still_open;
        bool next_is_start = known && f + 1 < frames.size() && frames[f + 1].epoch == epoch &&
                             readout::unpack_marker(frames[f + 1].marker).frame_number == *(current_start + 1);

        // With acquire cleared no frame may follow the last one, and the swap
        // at its end shows as a next start one above its number.
        if (known && f + 1 == frames.size() && *(current_start + 1) == marker.frame_number + 1) next_is_start = true;
        bool due_now = fraction_frames == uint32_t(per_fraction) && frame.time <= last_fraction_time_;
        if (still_open || (known && !next_is_start)) {
            if (due_now) ++held;
            continue;
        }

        fraction.bank   = bank;
        fraction.frames = fraction_frames;
        fraction.words.assign(size_t(TB_FRACTION_LINES) * 512, 0);
        for (size_t w = 0; w < fraction.words.size(); ++w) {
            readout::FractionCounts lanes;
            for (int lane = 0; lane < 4; ++lane) lanes[size_t(lane)] = counts[4 * w + size_t(lane)];
            fraction.words[w] = readout::pack_fraction_word(lanes);
        }
        if (plant("fraction")) fraction.words[0] ^= 1;
        for (auto& p : readout::fraction_packets(fraction, fraction_sequence)) expected_fractions.push_back({p, epoch, 0});
        std::fill(counts.begin(), counts.end(), 0);
        fraction_frames = 0;
        bank ^= 1;
    }
    if (held != swaps_held_)
        report.fail("SWAPS_HELD reads " + std::to_string(swaps_held_) + ", the packets show " + std::to_string(held));
    if (held) report.note(std::to_string(held) + " swaps held");
    auto& last_epoch = starts_by_epoch[sys_epoch];
    int complete = int(last_epoch.size()) - 1;
    if (complete < required_fractions_)
        report.fail("the case was built for " + std::to_string(required_fractions_) + " fractions after the last " +
                    "sys reset and " + std::to_string(complete) + " were sent");
    if (require_held_ && held == 0) report.fail("the case was built to hold a swap and none was held");
    if (require_multiple_) {
        bool multiple = false;
        for (const auto& frame : frames)
            for (const auto& record : frame.records) multiple |= record.multiplicity > 1;
        if (!multiple) report.fail("the case was built for blobs with k above 1 and none came");
    }

    // fraction packets in order, cut short only by a sys reset
    size_t got = 0;
    for (size_t i = 0; i < expected_fractions.size(); ++i) {
        const readout::Packet& want = expected_fractions[i].packet;
        int packet_epoch = got < fractions.size() ? epoch_at(fractions[got]->time) : sys_epoch + 1;
        if (expected_fractions[i].epoch < packet_epoch && expected_fractions[i].epoch < sys_epoch &&
            (got >= fractions.size() || fractions[got]->header.arg0 != want.header.arg0 ||
             fractions[got]->header.arg1 != want.header.arg1))
            continue;  // the rest of a sweep cut by the sys reset
        if (got >= fractions.size()) {
            report.fail("fraction " + std::to_string(want.header.arg0) + " packet at word " +
                        std::to_string(want.header.arg1 >> 8) + " never arrived");
            break;
        }
        const DataPacket& packet = *fractions[got];
        if (packet.header.arg0 != want.header.arg0 || packet.header.arg1 != want.header.arg1) {
            report.fail("fraction packet " + std::to_string(packet.header.arg0) + "/" +
                        std::to_string(packet.header.arg1 >> 8) + ", model " + std::to_string(want.header.arg0) + "/" +
                        std::to_string(want.header.arg1 >> 8));
        } else if (packet.payload != want.payload || packet.header.flags != want.header.flags) {
            int differing = 0;
            for (size_t b = 0; b + 9 <= std::min(packet.payload.size(), want.payload.size()); b += 9)
                differing += !std::equal(packet.payload.begin() + long(b), packet.payload.begin() + long(b) + 9,
                                         want.payload.begin() + long(b));
            report.fail("fraction " + std::to_string(want.header.arg0) + " packet at word " +
                        std::to_string(want.header.arg1 >> 8) + ": " + std::to_string(differing) +
                        " word pairs differ from the model");
        }
        ++got;
    }
    if (got < fractions.size())
        report.fail(std::to_string(fractions.size() - got) + " fraction packets beyond the model");
    report.note(std::to_string(markers.size()) + " marker packets and " + std::to_string(fractions.size()) +
             " fraction packets received");
}

// =============================================================================
// Event image
// =============================================================================

// The image tells its variant in VARIANT, and a case runs on one image only.
void Run::event_boot() {
    uint32_t variant = read(REG_VARIANT);
    if (variant > 1) report.fail("VARIANT reads " + std::to_string(variant));
    event_image_ = variant == 1;
    if (spec_.model.event != event_image_)
        throw std::runtime_error(std::string("case for the ") + (spec_.model.event ? "event" : "counting") +
                                 " image run on the " + (event_image_ ? "event" : "counting") + " image");
}

// Frame markers as they left the device, with the time of their last word:
// marker packets of the counting image, or the nine marker words in the event
// stream, which a packet boundary may split.
std::vector<Run::SentMarker> Run::markers_sent(uint64_t since) const {
    std::vector<SentMarker> markers;
    readout::MarkerWords words{};
    int next = 0;
    for (const auto& packet : sim_.host->packets) {
        if (packet.time < since) continue;
        if (packet.header.type == readout::PACKET_MARKER && packet.payload.size() == 72) {
            for (int i = 0; i < 9; ++i) words[size_t(i)] = readout::get_be(packet.payload.data() + 8 * i, 8);
            markers.emplace_back(packet.time, words);
            continue;
        }
        if (packet.header.type != readout::PACKET_EVENT) continue;
        for (size_t at = 0; at + 8 <= packet.payload.size(); at += 8) {
            uint64_t word = readout::get_be(packet.payload.data() + at, 8);
            if (!readout::is_marker_word(word)) {
                next = 0;
                continue;
            }
            int index = readout::marker_index(word);
            next = index == next ? next + 1 : index == 0 ? 1 : 0;
            if (next == 0 || index >= readout::MARKER_WORDS) continue;
            words[size_t(index)] = word;
            if (next == readout::MARKER_WORDS) {
                markers.emplace_back(packet.time, words);
                next = 0;
            }
        }
    }
    return markers;
}

// Every event packet is checked on its own, then the event stream of each sys
// reset period is cut at marker word 8 into frames and compared with the
// frames the variant core took: k events per record with the frame's scan
// position, in the order taken, then the whole marker with its drop count.
void Run::compare_events(const std::vector<TappedFrame>& frames) {
    auto epoch_at = [&](uint64_t time) {
        return int(std::count_if(sys_reset_times.begin(), sys_reset_times.end(), [&](uint64_t t) { return t <= time; }));
    };

    // -- packets
    struct OutFrame {
        std::vector<uint64_t> words;
        bool                  complete = false;
        uint64_t              time     = 0;
    };
    std::map<int, std::vector<OutFrame>>              out_by_epoch;
    std::map<int, std::vector<const DataPacket*>>     packets_by_epoch;
    std::map<int, uint64_t>                           words_before;
    uint64_t events_sent = 0;
    for (const auto& packet : sim_.host->packets) {
        std::string name = "event packet " + std::to_string(packet.header.sequence);
        if (packet.header.type != readout::PACKET_EVENT) {
            report.fail("data packet of type " + std::to_string(packet.header.type) + " from the event image");
            continue;
        }
        int epoch = epoch_at(packet.time);
        packets_by_epoch[epoch].push_back(&packet);
        size_t count = packet.payload.size() / 8;
        if (packet.payload.size() % 8 != 0 || count == 0 || count > size_t(readout::EVENT_PACKET_WORDS))
            report.fail(name + ": payload of " + std::to_string(packet.payload.size()) + " bytes");
        if (packet.header.flags != 0) report.fail(name + ": flags not zero");
        uint64_t& before = words_before[epoch];
        if (packet.header.arg0 != uint32_t(before))
            report.fail(name + ": arg0 " + std::to_string(packet.header.arg0) + ", " + std::to_string(before) +
                        " words sent before it");
        if (packet.header.arg1 != uint32_t(count) << 16)
            report.fail(name + ": arg1 does not give its " + std::to_string(count) + " words");
        before += count;
        auto& out = out_by_epoch[epoch];
        for (size_t i = 0; i < count; ++i) {
            uint64_t word = readout::get_be(packet.payload.data() + 8 * i, 8);
            bool closing = readout::is_marker_word(word) && readout::marker_index(word) == readout::MARKER_WORDS - 1;
            if (closing && i + 1 != count) report.fail(name + ": marker word 8 before the end of the packet");
            if (!closing && i + 1 == count && count != size_t(readout::EVENT_PACKET_WORDS))
                report.fail(name + ": closed at " + std::to_string(count) + " words without marker word 8");
            if (out.empty() || out.back().complete) out.emplace_back();
            out.back().words.push_back(word);
            events_sent += !readout::is_marker_word(word);
            if (closing) {
                out.back().complete = true;
                out.back().time     = packet.time;
            }
        }
    }

    // -- each frame against the words the core took
    std::map<int, std::vector<const TappedFrame*>> tapped_by_epoch;
    for (const auto& frame : frames) tapped_by_epoch[frame.epoch].push_back(&frame);
    std::set<int> epochs;
    for (const auto& entry : tapped_by_epoch) epochs.insert(entry.first);
    for (const auto& entry : out_by_epoch) epochs.insert(entry.first);

    struct Matched {
        const OutFrame*     out;
        readout::FrameMarker marker;  // as sent
        uint64_t            drops;
        int                 epoch;
    };
    std::vector<Matched> matched;
    uint64_t total_drops = 0, dropped_records = 0;
    for (int epoch : epochs) {
        const auto& tapped = tapped_by_epoch[epoch];
        const auto& out    = out_by_epoch[epoch];
        bool last = epoch == sys_epoch;
        size_t complete = size_t(std::count_if(out.begin(), out.end(), [](const OutFrame& f) { return f.complete; }));
        std::string where = "sys reset period " + std::to_string(epoch);
        if (last ? complete != tapped.size() : complete > tapped.size())
            report.fail(where + ": " + std::to_string(complete) + " markers sent for " + std::to_string(tapped.size()) +
                        " frames taken by the variant core");
        if (last && !out.empty() && !out.back().complete)
            report.fail(where + ": " + std::to_string(out.back().words.size()) + " words sent after the last marker");

        for (size_t f = 0; f < out.size() && f < tapped.size(); ++f) {
            const OutFrame&    sent = out[f];
            const TappedFrame& took = *tapped[f];
            if (!sent.complete) break;
            uint32_t number = uint32_t(readout::get_field(readout::marker_word_payload(took.marker[0]), 4, 32));
            std::string name = where + " frame " + std::to_string(number);

            // the marker is the last nine words, whole and in order
            size_t words = sent.words.size();
            bool whole = words >= size_t(readout::MARKER_WORDS);
            for (int i = 0; whole && i < readout::MARKER_WORDS; ++i) {
                uint64_t word = sent.words[words - readout::MARKER_WORDS + size_t(i)];
                whole = readout::is_marker_word(word) && readout::marker_index(word) == i;
            }
            if (!whole) {
                report.fail(name + ": marker not sent whole at the end of the frame");
                break;
            }
            readout::MarkerWords marker_words{};
            std::copy(sent.words.end() - readout::MARKER_WORDS, sent.words.end(), marker_words.begin());
            auto marker = readout::unpack_marker(marker_words);

            // k events per record in the order taken, each record whole or not at all
            size_t at = 0, events_end = words - readout::MARKER_WORDS;
            uint64_t drops = 0;
#ifdef TB_NETLIST
            // The netlist's records come from the model in canonical order, so
            // the events of a frame are compared as a set.
            std::vector<uint64_t> wanted, got(sent.words.begin(), sent.words.begin() + long(events_end));
            for (const auto& record : took.records)
                for (int i = 0; i < record.multiplicity; ++i) wanted.push_back(readout::pack_event(record, marker.scan));
            std::sort(wanted.begin(), wanted.end());
            std::sort(got.begin(), got.end());
            if (wanted != got || allow_drops_)
                report.fail(name + ": " + std::to_string(got.size()) + " events sent, the model gives " +
                            std::to_string(wanted.size()) +
                            (allow_drops_ ? ", and drops are not checked on a netlist" : ""));
            at = events_end;
#else
            bool broken = false;
            for (const auto& record : took.records) {
                uint64_t event = readout::pack_event(record, marker.scan);
                int copies = 0;
                while (copies < record.multiplicity && at < events_end && sent.words[at] == event) {
                    ++copies;
                    ++at;
                }
                if (copies == record.multiplicity) continue;
                if (copies != 0 || !allow_drops_) {
                    report.fail(name + ": record " + hex(readout::pack_record(record)) + " sent as " +
                                std::to_string(copies) + " of its " + std::to_string(record.multiplicity) +
                                " events" + (at < events_end ? ", next word " + hex(sent.words[at]) : std::string()));
                    broken = true;
                    break;
                }
                drops += record.multiplicity;
                ++dropped_records;
            }
            if (broken) continue;
#endif
            if (at != events_end)
                report.fail(name + ": " + std::to_string(events_end - at) + " words beyond the frame's records");

            readout::FrameMarker filled = readout::unpack_marker(took.marker);
            readout::fill_variant_fields(filled, marker.timestamp, marker.scan, drops + (drops && plant("drops")), 0);
            auto want = readout::pack_marker(filled);
            want[6] |= took.marker[6] & MARKER_NOT_HELD;
            if (plant("marker")) want[3] ^= 1;
            for (int i = 0; i < readout::MARKER_WORDS; ++i)
                if (marker_words[size_t(i)] != want[size_t(i)])
                    report.fail(name + ": marker word " + std::to_string(i) + " " + hex(marker_words[size_t(i)]) +
                                ", expected " + hex(want[size_t(i)]));
            total_drops += drops;
            matched.push_back({&sent, marker, drops, epoch});
        }

        // Without drops the packets equal the model's event packets fed with
        // the frames taken, header and payload, in order.
#ifdef TB_NETLIST
        continue;
#endif
        if (allow_drops_) continue;
        readout::EventVariant model;
        std::vector<readout::Packet> expected;
        for (size_t f = 0; f < tapped.size(); ++f) {
            if (f >= out.size() || !out[f].complete) break;
            readout::MarkerWords marker_words{};
            std::copy(out[f].words.end() - readout::MARKER_WORDS, out[f].words.end(), marker_words.begin());
            auto sent_marker = readout::unpack_marker(marker_words);
            auto result = model.frame(tapped[f]->records, readout::unpack_marker(tapped[f]->marker),
                                      sent_marker.timestamp, sent_marker.scan);
            if (tapped[f]->marker[6] & MARKER_NOT_HELD)
                for (auto& packet : result.packets)
                    for (size_t at = 0; at + 8 <= packet.payload.size(); at += 8) {
                        uint64_t word = readout::get_be(packet.payload.data() + at, 8);
                        if (readout::is_marker_word(word) && readout::marker_index(word) == 6)
                            packet.payload[at + 7] |= uint8_t(MARKER_NOT_HELD);
                    }
            for (auto& packet : result.packets) expected.push_back(std::move(packet));
        }
        const auto& received = packets_by_epoch[epoch];
        size_t count = std::min(expected.size(), received.size());
        if (last && expected.size() != received.size())
            report.fail(where + ": " + std::to_string(received.size()) + " event packets, the model sends " +
                        std::to_string(expected.size()));
        for (size_t i = 0; i < count; ++i) {
            const auto& want = expected[i];
            const auto& got  = *received[i];
            if (got.header.sequence != want.header.sequence || got.header.arg0 != want.header.arg0 ||
                got.header.arg1 != want.header.arg1 || got.payload != want.payload) {
                report.fail(where + ": event packet " + std::to_string(i) + " differs from the model (" +
                            std::to_string(got.payload.size() / 8) + " words, model " +
                            std::to_string(want.payload.size() / 8) + ")");
                break;
            }
        }
    }

    // -- events of every compared frame against the model's records
    std::multimap<uint32_t, const Matched*> by_number;
    for (const auto& m : matched) by_number.emplace(m.marker.frame_number, &m);
    auto marker_after = [&](const SentFrame& sent) {
        auto range = by_number.equal_range(sent.frame.number);
        for (auto it = range.first; it != range.second; ++it)
            if (it->second->out->time > sent.sync_time) return it;
        return by_number.end();
    };
    int compared = 0;
    for (const auto& frame : sent_) {
        if (!frame.closed || frame.uncertain || frame.skipped) continue;
        readout::SensorFrame input = frame.frame;
        if (input.status.partial) {
            auto& rows = input.rows;
            rows.erase(std::remove_if(rows.begin(), rows.end(),
                                      [&](const readout::SensorRow& row) { return row.number >= input.status.first_lost_row; }),
                       rows.end());
        }
        auto found = marker_after(frame);
        std::string name = "frame " + std::to_string(frame.frame.number);
        if (found == by_number.end()) {
            report.fail(name + ": no marker in the event stream");
            continue;
        }
        ++compared;
        // the events of such a frame follow the records taken, which the
        // pipeline check has held against the model
        if (frame.losses) continue;
        const Matched& m = *found->second;
        auto result = expected_result(size_t(&frame - sent_.data()), input);
        if (not_held_.count(size_t(&frame - sent_.data()))) result.records.clear();
        std::vector<uint64_t> want, got;
        for (const auto& record : result.records)
            for (int i = 0; i < record.multiplicity; ++i) want.push_back(readout::pack_event(record, m.marker.scan));
        if (!want.empty() && plant("event")) want[0] ^= uint64_t(1) << 40;
        for (size_t i = 0; i + readout::MARKER_WORDS < m.out->words.size(); ++i) got.push_back(m.out->words[i]);
        std::sort(want.begin(), want.end());
        std::sort(got.begin(), got.end());
        bool subset = std::includes(want.begin(), want.end(), got.begin(), got.end());
        if (allow_drops_ ? !subset || want.size() - got.size() != m.drops : want != got)
            report.fail(name + ": " + std::to_string(got.size()) + " events sent, " + std::to_string(m.drops) +
                        " dropped, the model gives " + std::to_string(want.size()) +
                        (subset ? "" : ", and some events are not the model's"));
    }
    report.note(std::to_string(compared) + " frames' events compared with the model");

    // -- timestamp and scan position of every marker in the stream
    const SentFrame* previous = nullptr;
    uint64_t previous_timestamp = 0;
    for (const auto& m : matched) {
        const SentFrame* frame = nullptr;
        for (const auto& candidate : sent_)
            if (candidate.frame.number == m.marker.frame_number && candidate.sync_time && candidate.sync_time < m.out->time)
                frame = &candidate;
        if (!frame) {
            report.fail("marker of frame " + std::to_string(m.marker.frame_number) + " that was never sent");
            continue;
        }
        uint16_t scan = m.marker.scan;
        if (plant("scan")) ++scan;
        std::string strobes;
        if (!scan_matches(*frame, scan, strobes))
            report.fail("frame " + std::to_string(m.marker.frame_number) + ": scan position " + std::to_string(scan) +
                        " in its marker and events, strobes sent by its start " + strobes);
        timestamp_check(*frame, m.marker, m.out->time, "frame " + std::to_string(m.marker.frame_number));
        bool same_run = previous && previous->sync_time < frame->sync_time &&
                        std::none_of(sys_reset_times.begin(), sys_reset_times.end(),
                                     [&](uint64_t t) { return t > previous->sync_time && t < m.out->time; });
        if (same_run) {
            double sensor = double(frame->sync_time - previous->sync_time) / 8000.0;
            if (plant("timestamp")) sensor += 1000.0;
            double device = double(m.marker.timestamp) - double(previous_timestamp);
            if (std::fabs(sensor - device) > 400.0)
                report.fail("frame " + std::to_string(m.marker.frame_number) + ": timestamp step " +
                            std::to_string(int64_t(device)) + " ticks, frame syncs " + std::to_string(int64_t(sensor)) +
                            " ticks apart");
        }
        previous = frame;
        previous_timestamp = m.marker.timestamp;
    }

    if (require_drops_ && total_drops == 0)
        report.fail("the case was built to fill the ring and no event was dropped");
    if (require_multiple_) {
        bool multiple = false;
        for (const auto& frame : frames)
            for (const auto& record : frame.records) multiple |= record.multiplicity > 1;
        if (!multiple) report.fail("the case was built for blobs with k above 1 and none came");
    }
    report.note(std::to_string(events_sent) + " events sent in " + std::to_string(sim_.host->packets.size()) +
                " packets, " + std::to_string(total_drops) + " events of " + std::to_string(dropped_records) +
                " records dropped at the ring reserve");
}

}  // namespace

// =============================================================================
// DPI
// =============================================================================

void tb_record_word(unsigned long long data, int clearing) {
    TappedWord word;
    word.data     = data;
    word.clearing = clearing != 0;
    word.epoch    = sys_epoch;
    word.time     = current ? current->now : 0;
    tapped.push_back(word);
}

void tb_sys_reset_event() {
    ++sys_epoch;
    if (current) sys_reset_times.push_back(current->now);
}

void tb_offset_write(int column, int value) { offset_writes.emplace_back(column, value); }

void tb_hot_pixel_write(int address, int data) {
    hot_pixel_arrivals.push_back({uint32_t(address), uint32_t(data), current ? current->now : 0});
}

void tb_table_request(int hot_pixel, int released, int accepted) {
    table_requests.push_back({hot_pixel != 0, released, accepted != 0, current ? current->now : 0});
}

void tb_stripe_release() {
    if (current) stripe_releases.push_back(current->now);
}

void tb_frame_start() {
    if (current) frame_starts.push_back(current->now);
}

void tb_hot_pixel_issue(int address, int data) {
    hot_pixel_issues.push_back({uint32_t(address), uint32_t(data), current ? current->now : 0});
}

void tb_stripe_reset_rise() {
    if (current) stripe_reset_rises.push_back(current->now);
}

void tb_sorted_word(unsigned long long data) {
    if (!readout::is_marker_word(data)) return;
    int index = readout::marker_index(data);
    if (index == 0) sorted_number = uint32_t(readout::get_field(readout::marker_word_payload(data), 4, 32));
    if (index == readout::MARKER_WORDS - 1 && current) sorted_markers.emplace_back(sorted_number, current->now);
}

// =============================================================================
// Main
// =============================================================================

int main(int argc, char** argv) {
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s CASE\n", argv[0]);
        return 2;
    }
    std::string path = argv[1];
    int status = 1;
    try {
        CaseSpec spec = load_case(path);
        std::vector<std::string> plusargs;
        for (const auto& directive : spec.directives)
            if (directive.words[0] == "sram_random" && directive.words.size() > 1)
                plusargs.push_back("+sram_random=" + directive.words[1]);
        // the event smoke case reads the SRAM about 90 times
        if (planted == "sram") plusargs.push_back(spec.model.event ? "+sram_corrupt=20" : "+sram_corrupt=1000");

        Simulation sim(plusargs);
        current = &sim;
        field::start(sim);

        // every case runs with drifting sides and skewed lanes unless it sets its own
        sim.left->drift.ppm         = 60;
        sim.left->drift.wander_ppm  = 25;
        sim.right->drift.ppm        = -45;
        sim.right->drift.wander_ppm = 25;
        sim.right->drift.wander_period = 170.0 * US;
        sim.left->skew_bits  = {0, 2, 5, 1, 7, 3, 9, 4};
        sim.right->skew_bits = {6, 1, 0, 8, 3, 2, 5, 7};
        for (const auto& directive : spec.directives) {
            const auto& w = directive.words;
            if (w[0] == "drift") {
                SensorSide& side = w.at(1) == "left" ? *sim.left : *sim.right;
                side.drift.ppm        = std::stod(w.at(2));
                side.drift.wander_ppm = w.size() > 3 ? std::stod(w[3]) : 0.0;
            } else if (w[0] == "invert") {
                SensorSide& side = w.at(1) == "left" ? *sim.left : *sim.right;
                side.invert = uint8_t(std::stoul(w.at(2), nullptr, 0));
            } else if (w[0] == "boot_stopped") {
                (w.at(1) == "left" ? *sim.left : *sim.right).stop(0);
            } else if (w[0] == "skew") {
                SensorSide& side = w.at(1) == "left" ? *sim.left : *sim.right;
                for (int lane = 0; lane < 8; ++lane) side.skew_bits[size_t(lane)] = std::stoi(w.at(size_t(2 + lane)));
            }
        }

        Run run(spec, sim);
        run.execute();
        run.compare();
        field::finish();
#if VM_COVERAGE
        if (const char* file = std::getenv("COVERAGE_FILE")) sim.context->coveragep()->write(file);
#endif
        int monitors = sim.top->monitor_errors + sim.top->sram_errors;
        report.note(std::to_string(sim.top->first_cycle_accesses) +
                    " SRAM requests presented in the variant core's first cycle after a sys reset, " +
                    std::to_string(sys_reset_times.size()) + " sys resets");
        if (run.requires_first_access() && sim.top->first_cycle_accesses < int(sys_reset_times.size()))
            report.fail("a sys reset was not followed by an SRAM request in the variant core's first cycle");
        if (monitors) report.fail(std::to_string(monitors) + " monitor errors in the device ports and SRAM");
        std::printf("case %s: %s (%.3f ms simulated)\n", spec.name.c_str(), report.failures() ? "FAIL" : "pass",
                    double(sim.now) / double(MS));
        status = report.failures() ? 1 : 0;
        current = nullptr;
    } catch (const std::exception& error) {
        std::printf("FAIL: %s\ncase %s: FAIL (error)\n", error.what(), path.c_str());
        status = 1;
    }
    return status;
}
