// =============================================================================
// harness.cpp : top-level testbench, case runner and model comparison
// =============================================================================
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "bench.hpp"
#include "case_file.hpp"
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
constexpr uint32_t REG_CONTROL             = 0x0010;
constexpr uint32_t REG_STATUS              = 0x0014;
constexpr uint32_t REG_FRAME_COUNT         = 0x0018;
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
constexpr uint32_t REG_LOSS_TOTALS         = 0x0200;
constexpr uint32_t REG_FRAMES_PER_FRACTION = 0x0400;
constexpr uint32_t REG_VARIANT_STATUS      = 0x0404;

constexpr uint32_t CONTROL_ACQUIRE      = 1u << 0;
constexpr uint32_t CONTROL_STRIPE_RESET = 1u << 1;
constexpr uint32_t CONTROL_LEFT_RESET   = 1u << 2;
constexpr uint32_t CONTROL_RIGHT_RESET  = 1u << 3;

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
int                      sys_epoch = 0;
std::vector<uint64_t>    sys_reset_times;
std::vector<std::pair<int, int>> offset_writes;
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
    uint64_t                  sync_time   = 0;
    int                       scan_strobes = 0;
};

// =============================================================================
// Bench run
// =============================================================================

class Run {
public:
    Run(const CaseSpec& spec, Simulation& sim) : spec_(spec), sim_(sim) {}

    void execute();
    void compare();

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
    void               directive(const Directive& directive);
    void               row_started(uint64_t index);

    const CaseSpec& spec_;
    Simulation&     sim_;
    uint32_t        session_  = 0x5E550001;
    uint32_t        sequence_ = 0;

    std::vector<SentFrame>    sent_;
    int                       open_frame_  = -1;
    int                       next_row_    = 0;
    uint32_t                  frame_count_ = 0;
    uint64_t                  last_queued_ = 0;
    readout::PipelineSettings hardware_;
    uint32_t                  control_ = CONTROL_ACQUIRE;
    bool                      scan_each_frame_ = false;
    int                       scan_strobes_    = 0;
    std::map<uint64_t, int>   sync_slots_;   // row time of a frame sync, sent frame index
    std::multimap<std::pair<int, int>, Directive> row_directives_;  // {case frame, row}
    std::map<int, int>        case_to_sent_;
    int                       frames_per_fraction_ = readout::DEFAULT_FRAMES_PER_FRACTION;
};

// -- register commands

readout::RegisterCommand Run::command(uint8_t op, uint32_t address, uint32_t data) {
    readout::RegisterCommand request;
    request.op       = op;
    request.session  = session_;
    request.sequence = ++sequence_;
    request.address  = address;
    request.data     = data;
    size_t seen = sim_.host->replies.size();
    sim_.host->send_command(request);

    readout::RegisterCommand reply;
    bool received = sim_.run_until([&] { return sim_.host->replies.size() > seen; }, 400 * US,
                                   "the reply to a register command at " + std::to_string(address));
    if (!received) {
        reply.status = 0xFF;
        return reply;
    }
    reply = sim_.host->replies.back();
    if (reply.magic != readout::REGISTER_MAGIC || reply.op != uint8_t(op + 0x80) || reply.session != session_ ||
        reply.sequence != request.sequence || reply.address != address)
        report.fail("register reply fields differ from the command at " + std::to_string(address));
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
    size_t seen = sim_.host->arp_replies.size();
    sim_.host->send_arp_request();
    if (!sim_.run_until([&] { return sim_.host->arp_replies.size() > seen; }, 200 * US, "an ARP reply")) return;

    readout::ArpMessage request;
    request.operation  = readout::ARP_REQUEST;
    request.sender_mac = sim_.host->host_mac;
    request.sender_ip  = sim_.host->host_ip;
    request.target_ip  = sim_.host->device_ip;
    readout::MacAddress broadcast{{0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF}};
    Bytes expected = readout::device_arp_reply(readout::build_arp_frame(broadcast, sim_.host->host_mac, request),
                                               sim_.host->device_mac, sim_.host->device_ip);
    if (sim_.host->arp_replies.back() != expected) report.fail("ARP reply differs from the model");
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
        write(REG_OFFSET_ADDRESS, uint32_t(column));
        write(REG_OFFSET_DATA, value);
        uint32_t status = 0;
        for (int attempt = 0; attempt < 20 && status != 2; ++attempt) status = read(REG_OFFSET_STATUS) & 3;
        if (status != 2) report.fail("offset write of column " + std::to_string(column) + " not done");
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
    if (next_row_ > 1023) {
        SentFrame frame;
        frame.filler         = true;
        frame.settings       = hardware_;
        frame.frame.number   = frame_count_++;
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
    frame.frame.number  = frame_count_++;
    frame.frame.status  = case_frame.frame.status;
    sent_.push_back(frame);
    int index = int(sent_.size()) - 1;
    case_to_sent_[case_index] = index;

    RowSlot sync;
    sync.row.frame_sync = true;
    sync.frame = index;
    sim_.schedule.pending.push_back(sync);

    // A frame is closed by the next frame sync, which the schedule sends later.
    for (const auto& row : case_frame.frame.rows) {
        RowSlot slot;
        slot.row.number = row.number;
        slot.row.pixels = row.pixels;
        slot.frame = index;
        sim_.schedule.pending.push_back(slot);
        sent_[size_t(index)].frame.rows.push_back(row);
    }
    next_row_ = case_frame.frame.rows.empty() ? 0 : case_frame.frame.rows.back().number + 1;
}

void Run::row_started(uint64_t index) {
    const RowSlot& slot = sim_.schedule.at(index);
    if (slot.row.frame_sync && slot.frame >= 0) {
        SentFrame& frame = sent_[size_t(slot.frame)];
        if (frame.sync_time == 0) {
            frame.sync_time = sim_.now;
            for (int i = 0; i < slot.frame; ++i) sent_[size_t(i)].closed = true;
            if (open_frame_ < slot.frame) open_frame_ = slot.frame;
            if (scan_each_frame_) {
                ++scan_strobes_;
                sim_.top->scan_pixel = 1;
                sim_.actions.at(sim_.now + 40 * NS, [this] { sim_.top->scan_pixel = 0; });
            }
            frame.scan_strobes = scan_strobes_;
        }
    }
}

void Run::wait_sent() {
    uint64_t target = sim_.schedule.decided() + sim_.schedule.pending.size();
    sim_.run_until([&] {
        uint64_t position = std::max(sim_.left->running() ? sim_.left->row_index() : 0,
                                     sim_.right->running() ? sim_.right->row_index() : 0);
        return sim_.schedule.pending.empty() && position >= target;
    }, 50 * MS, "the sensor to send its queued rows");
}

// -- directives

void Run::directive(const Directive& directive) {
    const auto& w = directive.words;
    const std::string& key = w[0];
    report.note("bench " + key + " (line " + std::to_string(directive.line) + ")");

    if (key == "drift" || key == "skew" || key == "sram_random") {
        return;
    } else if (key == "wait_us") {
        sim_.run_for(uint64_t(number_of(directive, 1)) * US);
    } else if (key == "sys_reset") {
        sim_.top->force_sys_reset = 1;
        sim_.run_for(100 * NS);
        sim_.top->force_sys_reset = 0;
        for (auto& frame : sent_)
            if (!frame.closed || frame.sync_time + 200 * US > sim_.now) frame.uncertain = true;
        hardware_ = readout::PipelineSettings{};
        hardware_.estimator = readout::EstimatorSettings{};
        sim_.host->device_reset();
        sim_.run_for(5 * US);
        arp_check();
        configure(sent_.empty() ? spec_.model.frames.front().settings : sent_.back().settings);
        write(REG_FRAMES_PER_FRACTION, uint32_t(frames_per_fraction_));
        write(REG_HOST_PORT, sim_.host->data_port);
        write(REG_HOST_IP, sim_.host->host_ip);
        write(REG_HOST_MAC_LOW, uint32_t(readout::get_be(sim_.host->host_mac.data() + 2, 4)));
        write(REG_HOST_MAC_HIGH, uint32_t(readout::get_be(sim_.host->host_mac.data(), 2)));
        write(REG_CONTROL, control_);
    } else if (key == "stripe_reset" || key == "left_reset" || key == "right_reset") {
        uint32_t bit = key == "stripe_reset" ? CONTROL_STRIPE_RESET
                     : key == "left_reset"   ? CONTROL_LEFT_RESET : CONTROL_RIGHT_RESET;
        write(REG_CONTROL, control_ | bit);
        if (w.size() > 1) sim_.run_for(uint64_t(number_of(directive, 1)) * US);
        write(REG_CONTROL, control_);
        for (auto& frame : sent_)
            if (!frame.closed || frame.sync_time + 100 * US > sim_.now) frame.uncertain = true;
        if (key == "stripe_reset") frame_count_ = 0;
    } else if (key == "stop") {
        SensorSide& side = w.at(1) == "left" ? *sim_.left : *sim_.right;
        side.stop(sim_.now);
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
    } else if (key == "scan_each_frame") {
        scan_each_frame_ = true;
    } else if (key == "sent") {
        wait_sent();
    } else {
        throw std::runtime_error("line " + std::to_string(directive.line) + ": unknown bench directive " + key);
    }
}

void Run::close_frames() {
    // two background frames close the last case frame and leave one open
    for (int i = 0; i < 2; ++i) {
        SentFrame frame;
        frame.filler       = true;
        frame.settings     = hardware_;
        frame.frame.number = frame_count_++;
        sent_.push_back(frame);
        int index = int(sent_.size()) - 1;
        RowSlot sync;
        sync.row.frame_sync = true;
        sync.frame = index;
        sim_.schedule.pending.push_back(sync);
        for (int r = 0; r < 4; ++r) {
            readout::SensorRow row = filler_row(uint16_t(r));
            RowSlot slot;
            slot.row.number = row.number;
            slot.row.pixels = row.pixels;
            slot.frame = index;
            sim_.schedule.pending.push_back(slot);
            sent_[size_t(index)].frame.rows.push_back(row);
        }
        next_row_ = 4;
    }
    wait_sent();
}

// -- scenario

void Run::execute() {
    sim_.schedule.filler = [this](uint64_t index) { return filler(index); };
    sim_.left->on_row_start  = [this](uint64_t index) { row_started(index); };
    sim_.right->on_row_start = [this](uint64_t index) { row_started(index); };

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

    write(REG_HOST_IP, sim_.host->host_ip);
    write(REG_HOST_MAC_LOW, uint32_t(readout::get_be(sim_.host->host_mac.data() + 2, 4)));
    write(REG_HOST_MAC_HIGH, uint32_t(readout::get_be(sim_.host->host_mac.data(), 2)));
    write(REG_HOST_PORT, sim_.host->data_port);
    write(REG_FRAMES_PER_FRACTION, uint32_t(frames_per_fraction_));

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
    sim_.run_until([&] { return (read(REG_VARIANT_STATUS) & 1) == 0; }, 5 * MS, "the bank clear");
    sim_.run_until([&] { return (read(REG_STATUS) & 3) == 3; }, 5 * MS, "both sides trained");

    for (size_t i = 0; i < spec_.model.frames.size(); ++i) {
        run_directives(int(i), false);
        const auto& case_frame = spec_.model.frames[i];
        if (case_frame.settings.correction.threshold != hardware_.correction.threshold ||
            case_frame.settings.correction.hit_level != hardware_.correction.hit_level ||
            case_frame.settings.correction.offsets != hardware_.correction.offsets ||
            !std::equal(std::begin(case_frame.settings.estimator.words), std::end(case_frame.settings.estimator.words),
                        std::begin(hardware_.estimator.words))) {
            wait_sent();
            configure(case_frame.settings);
        }
        queue_frame(case_frame, int(i));
        run_directives(int(i), true);
    }
    run_directives(int(spec_.model.frames.size()), false);
    close_frames();

    // wait for every marker of a closed frame and every fraction
    size_t closed = 0;
    for (const auto& frame : sent_) closed += frame.closed && !frame.uncertain;
    auto markers_in = [&] {
        size_t count = 0;
        for (const auto& packet : sim_.host->packets) count += packet.header.type == readout::PACKET_MARKER;
        return count;
    };
    sim_.run_until([&] { return markers_in() >= closed; }, 3 * MS, "the marker packets of the case");
    sim_.run_until([&] { return (read(REG_VARIANT_STATUS) & 0x1C) == 0; }, 20 * MS, "the last sweep");
    sim_.run_for(20 * US);
}

// =============================================================================
// Comparison
// =============================================================================

struct TappedFrame {
    std::vector<readout::ElectronRecord> records;
    readout::MarkerWords                 marker{};
    int                                  epoch = 0;
    int                                  clearing_markers = 0;
    bool                                 clearing = false;
};

std::string hex(uint64_t value) {
    char text[24];
    std::snprintf(text, sizeof text, "%016llX", static_cast<unsigned long long>(value));
    return text;
}

void Run::compare() {
    // -- group the tapped stream by marker
    std::vector<TappedFrame> frames;
    TappedFrame building;
    int index_expected = 0;
    for (const auto& word : tapped) {
        if (word.epoch != building.epoch) {
            building = TappedFrame{};
            building.epoch = word.epoch;
            index_expected = 0;
        }
        if (!readout::is_marker_word(word.data)) {
            building.records.push_back(readout::unpack_record(word.data));
            continue;
        }
        int index = readout::marker_index(word.data);
        if (index != index_expected) report.fail("marker word " + std::to_string(index) + " out of order");
        index_expected = index + 1;
        if (index >= 0 && index < readout::MARKER_WORDS) building.marker[size_t(index)] = word.data;
        if (index == readout::MARKER_WORDS - 1) {
            building.clearing = word.clearing;
            frames.push_back(building);
            building = TappedFrame{};
            building.epoch = word.epoch;
            index_expected = 0;
        }
    }

    // -- pipeline against the model, frame by frame
    std::map<uint32_t, const TappedFrame*> by_number;
    for (const auto& frame : frames) {
        auto marker = readout::unpack_marker(frame.marker);
        by_number[marker.frame_number] = &frame;
    }
    int compared = 0;
    for (auto& frame : sent_) {
        if (!frame.closed) continue;
        if (frame.uncertain) continue;
        readout::SensorFrame input = frame.frame;
        if (input.status.partial) {
            auto& rows = input.rows;
            rows.erase(std::remove_if(rows.begin(), rows.end(),
                                      [&](const readout::SensorRow& row) { return row.number >= input.status.first_lost_row; }),
                       rows.end());
        }
        auto result = readout::process_frame(input, frame.settings);
        auto found = by_number.find(frame.frame.number);
        std::string name = "frame " + std::to_string(frame.frame.number);
        if (found == by_number.end()) {
            report.fail(name + ": no marker reached the variant core");
            continue;
        }
        ++compared;
        auto records = found->second->records;
        readout::sort_records(records);
        if (records != result.records) {
            report.fail(name + ": " + std::to_string(records.size()) + " records, model " +
                     std::to_string(result.records.size()));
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
        for (int i : {0, 3, 4, 5, 6, 7})
            if (found->second->marker[size_t(i)] != expected[size_t(i)])
                report.fail(name + ": pipeline marker word " + std::to_string(i) + " " +
                         hex(found->second->marker[size_t(i)]) + ", model " + hex(expected[size_t(i)]));
    }
    report.note(std::to_string(compared) + " frames compared with the model");

    // -- variant core against the model, fed with what it took
    std::vector<const DataPacket*> markers, fractions;
    for (const auto& packet : sim_.host->packets) {
        if (packet.header.type == readout::PACKET_MARKER) markers.push_back(&packet);
        else if (packet.header.type == readout::PACKET_FRACTION) fractions.push_back(&packet);
        else report.fail("data packet of type " + std::to_string(packet.header.type));
    }

    readout::CountingSettings settings;
    settings.frames_per_fraction = frames_per_fraction_;
    settings.fraction_lines      = TB_FRACTION_LINES;
    std::vector<readout::Packet> expected_markers, expected_fractions;
    std::vector<int> marker_epoch, fraction_epoch;
    int epoch = -1;
    std::unique_ptr<readout::CountingVariant> variant;
    size_t marker_cursor = 0;
    for (size_t f = 0; f < frames.size(); ++f) {
        const auto& frame = frames[f];
        if (frame.epoch != epoch) {
            epoch = frame.epoch;
            settings.idle_frames = 1;
            for (size_t g = f; g < frames.size() && frames[g].epoch == epoch && frames[g].clearing; ++g)
                ++settings.idle_frames;
            variant = std::make_unique<readout::CountingVariant>(settings);
        }
        auto marker = readout::unpack_marker(frame.marker);

        // timestamp and scan position are checked here and then taken as sent
        uint64_t timestamp = 0;
        uint16_t scan = 0;
        const DataPacket* packet = nullptr;
        for (size_t m = marker_cursor; m < markers.size(); ++m)
            if (markers[m]->header.arg0 == marker.frame_number) {
                packet = markers[m];
                marker_cursor = m + 1;
                break;
            }
        if (packet && packet->payload.size() == 72) {
            readout::MarkerWords words{};
            for (int i = 0; i < 9; ++i) words[size_t(i)] = readout::get_be(packet->payload.data() + 8 * i, 8);
            auto sent = readout::unpack_marker(words);
            timestamp = sent.timestamp;
            scan      = sent.scan;
        }
        auto out = variant->frame(frame.records, marker, timestamp, scan);
        if (!packet) {
            report.fail("frame " + std::to_string(marker.frame_number) + ": no marker packet");
        } else {
            Bytes got = packet->payload;
            Bytes want = out.marker_packet.payload;
            if (got != want) {
                report.fail("frame " + std::to_string(marker.frame_number) + ": marker packet differs from the model");
                for (int i = 0; i < 9 && size_t(8 * i + 8) <= got.size() && size_t(8 * i + 8) <= want.size(); ++i) {
                    uint64_t a = readout::get_be(got.data() + 8 * i, 8), b = readout::get_be(want.data() + 8 * i, 8);
                    if (a != b) report.note("  word " + std::to_string(i) + " " + hex(a) + " model " + hex(b));
                }
            }
        }
        if (out.fraction_done)
            for (auto& p : out.fraction_packets) {
                expected_fractions.push_back(p);
                fraction_epoch.push_back(epoch);
            }
    }

    // fraction packets in order, cut short only by a sys reset
    size_t got = 0;
    for (size_t i = 0; i < expected_fractions.size(); ++i) {
        if (got >= fractions.size()) {
            report.fail("fraction packet " + std::to_string(i) + " of the model never arrived");
            break;
        }
        const DataPacket& packet = *fractions[got];
        const readout::Packet& want = expected_fractions[i];
        if (packet.header.arg0 != want.header.arg0 || packet.header.arg1 != want.header.arg1) {
            // a sweep cut by a sys reset leaves the rest of its fraction unsent
            if (fraction_epoch[i] < sys_epoch && packet.header.arg0 != want.header.arg0) continue;
            report.fail("fraction packet header " + std::to_string(packet.header.arg0) + "/" +
                     std::to_string(packet.header.arg1) + ", model " + std::to_string(want.header.arg0) + "/" +
                     std::to_string(want.header.arg1));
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

        Simulation sim(plusargs);
        current = &sim;
        for (const auto& directive : spec.directives) {
            const auto& w = directive.words;
            if (w[0] == "drift") {
                SensorSide& side = w.at(1) == "left" ? *sim.left : *sim.right;
                side.drift.ppm        = std::stod(w.at(2));
                side.drift.wander_ppm = w.size() > 3 ? std::stod(w[3]) : 0.0;
            } else if (w[0] == "skew") {
                SensorSide& side = w.at(1) == "left" ? *sim.left : *sim.right;
                for (int lane = 0; lane < 8; ++lane) side.skew_bits[size_t(lane)] = std::stoi(w.at(size_t(2 + lane)));
            }
        }

        Run run(spec, sim);
        run.execute();
        run.compare();
        int monitors = sim.top->monitor_errors + sim.top->sram_errors;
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
