// =============================================================================
// sustained.cpp : full-size runs at the stated rates
// =============================================================================
#include <algorithm>
#include <cstdarg>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "bench.hpp"
#include "case_file.hpp"
#include "event.hpp"
#include "pipeline.hpp"
#include "verilated.h"

using namespace bench;
using readout::Bytes;

namespace {

// =============================================================================
// Register map
// =============================================================================

constexpr uint32_t REG_ID                  = 0x0000;
constexpr uint32_t REG_VARIANT             = 0x0008;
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
constexpr uint32_t REG_LOSS_TOTALS         = 0x0200;
constexpr uint32_t REG_FRAMES_PER_FRACTION = 0x0400;
constexpr uint32_t REG_VARIANT_STATUS      = 0x0404;
constexpr uint32_t REG_FRACTIONS_SENT      = 0x0410;
constexpr uint32_t REG_SWAPS_HELD          = 0x0414;
constexpr uint32_t REG_DROPS               = 0x0418;
constexpr uint32_t REG_SATURATIONS         = 0x041C;
constexpr uint32_t REG_RECORDS             = 0x0420;
constexpr uint32_t REG_ELECTRONS           = 0x0424;
constexpr uint32_t REG_MARKERS             = 0x042C;
constexpr uint32_t REG_CONFIGURATION       = 0x0434;

constexpr uint32_t CONTROL_ACQUIRE = 1u << 0;

// stated rates
constexpr double STATED_FRAME_RATE    = 500.0;  // frames/s
constexpr double STATED_FRACTION_RATE = 20.0;   // fractions/s
constexpr double STATED_FRACTION_MB   = 94.0;   // MB/s of fraction words
constexpr double STATED_EVENT_MB      = 80.0;   // MB/s of event words

// Ethernet, IPv4 and UDP headers, FCS, preamble with SFD and the minimum gap
constexpr uint64_t FRAME_OVERHEAD = 14 + 20 + 8 + 4 + 8 + 12;

uint64_t wire_bytes(size_t payload) {
    uint64_t udp = readout::PACKET_HEADER_BYTES + payload;
    return FRAME_OVERHEAD + std::max<uint64_t>(udp, 18);
}

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
    char text[512];
    va_list arguments;
    va_start(arguments, pattern);
    std::vsnprintf(text, sizeof text, pattern, arguments);
    va_end(arguments);
    return text;
}

// =============================================================================
// Words taken by the variant core
// =============================================================================

struct TappedWord {
    uint64_t data     = 0;
    bool     clearing = false;
};

std::deque<TappedWord> tapped;

// A planted fault corrupts one reference value, so each check is seen to fail.
// TB_PLANT names one or more of them, separated by commas.
bool plant(const std::string& name) {
    static std::map<std::string, bool> used;
    const char* list = std::getenv("TB_PLANT");
    if (!list || used[name]) return false;
    std::string wanted = std::string(",") + list + ",";
    if (wanted.find("," + name + ",") == std::string::npos) return false;
    used[name] = true;
    return true;
}
int                    sys_resets = 0;
Simulation*            current    = nullptr;

// =============================================================================
// Case
// =============================================================================

// The case is a model case whose single frame block is the template of every
// frame sent, followed by the run's own lines.
struct LongCase {
    std::string name;
    std::string header;      // settings before the frame block
    std::string frame_rest;  // frame line after its number
    std::string body;        // lines inside the frame block
    readout::Case model;     // header with the template frame, for the settings
    int      fractions  = 0;
    int      frames     = 0;
    uint64_t timeout_ms = 0;
    bool     rates      = true;  // stated rates judged, or losses and the model alone
    long     first_seed = -1;    // frame n seeded with first_seed + n, or with n

    // the top-level cases' side clocks unless the case sets its own
    DriftSettings left{60.0, 25.0, 200.0 * US, 0.0};
    DriftSettings right{-45.0, 25.0, 170.0 * US, 0.0};
};

std::vector<std::string> split(const std::string& line) {
    std::istringstream stream(line.substr(0, line.find('#')));
    std::vector<std::string> words;
    std::string word;
    while (stream >> word) words.push_back(word);
    return words;
}

LongCase load_case(const std::string& path) {
    LongCase spec;
    spec.name = path.substr(path.find_last_of('/') + 1);
    std::ifstream input(path);
    if (!input) throw std::runtime_error("cannot open " + path);

    std::string line;
    int state = 0;  // 0 header, 1 frame block, 2 after it
    while (std::getline(input, line)) {
        auto words = split(line);
        if (words.empty()) continue;
        if (words[0] == "bench" && words.size() == 5 && words[1] == "drift") {
            auto& drift = words[2] == "left" ? spec.left : words[2] == "right" ? spec.right
                                                          : throw std::runtime_error(spec.name + ": drift left or right");
            drift.ppm        = std::stod(words[3]);
            drift.wander_ppm = std::stod(words[4]);
            continue;
        }
        if (words[0] == "bench") {
            if (words.size() != 3) throw std::runtime_error(spec.name + ": bench line needs a name and a value");
            long value = std::stol(words[2]);
            if (words[1] == "fractions")       spec.fractions  = int(value);
            else if (words[1] == "frames")     spec.frames     = int(value);
            else if (words[1] == "timeout_ms") spec.timeout_ms = uint64_t(value);
            else if (words[1] == "rates")      spec.rates      = value != 0;
            else if (words[1] == "first_seed") spec.first_seed = value;
            else throw std::runtime_error(spec.name + ": unknown bench line " + words[1]);
            continue;
        }
        if (words[0] == "frame") {
            if (state != 0) throw std::runtime_error(spec.name + ": a long case has one frame block");
            state = 1;
            for (size_t i = 2; i < words.size(); ++i) spec.frame_rest += " " + words[i];
            continue;
        }
        if (words[0] == "end" && state == 1) {
            state = 2;
            continue;
        }
        if (state == 0) spec.header += line + "\n";
        else if (state == 1) spec.body += line + "\n";
        else throw std::runtime_error(spec.name + ": line after the frame block: " + line);
    }
    if (state != 2) throw std::runtime_error(spec.name + ": no frame block");
    if (spec.timeout_ms == 0) throw std::runtime_error(spec.name + ": no bench timeout_ms");

    std::istringstream text(spec.header + "frame 0" + spec.frame_rest + "\n" + spec.body + "end\n");
    spec.model = readout::parse_case(text, path);
    if (spec.model.counting == spec.model.event) throw std::runtime_error(spec.name + ": counting or event, one of them");
    return spec;
}

// =============================================================================
// Long run
// =============================================================================

struct FrameRecord {
    uint32_t                             number = 0;
    uint64_t                             sync_time = 0;
    uint64_t                             model_electrons = 0;
    std::vector<readout::ElectronRecord> records;  // model, canonical order
    readout::MarkerWords                 marker{};
};

struct TappedFrame {
    std::vector<readout::ElectronRecord> records;  // in the order taken
    readout::MarkerWords                 marker{};
    uint64_t                             time = 0;
};

struct FractionTimes {
    uint32_t number  = 0;
    uint64_t first   = 0;
    uint64_t last    = 0;
    uint64_t packets = 0;
    uint64_t data    = 0;  // payload bytes after the packet header
    uint64_t swap    = 0;  // frame end that closed the fraction
    bool     done    = false;
};

class LongRun {
public:
    LongRun(const LongCase& spec, Simulation& sim) : spec_(spec), sim_(sim), counting_(spec.model.counting_settings) {}

    void execute();
    void summary();

private:
    readout::RegisterCommand command(uint8_t op, uint32_t address, uint32_t data);
    void     write(uint32_t address, uint32_t data);
    uint32_t read(uint32_t address);

    RowSlot filler(uint64_t index);
    void    queue_next_frame();
    void    row_started(uint64_t index);

    void poll();
    void take_tapped();
    void take_packets();
    void compare_pipeline(const TappedFrame& frame);
    void counting_stage();
    void event_stage();
    void check_marker(const readout::FrameMarker& marker, uint64_t time);
    void record_latency(uint64_t latency) {
        latency_max_ = std::max(latency_max_, latency);
        latency_sum_ += latency;
        ++latency_count_;
    }
    bool finished() const;
    void final_checks();

    const LongCase& spec_;
    Simulation&     sim_;

    // sensor
    bool                    streaming_ = false;
    uint32_t                next_frame_ = 0;
    std::deque<RowSlot>     upcoming_;
    std::map<uint32_t, FrameRecord> model_;  // frames sent and not yet compared
    std::map<uint32_t, uint64_t>    sync_times_;
    uint64_t                model_electrons_ = 0;

    // tapped stream
    TappedFrame             building_;
    int                     marker_index_ = 0;
    std::deque<TappedFrame> variant_queue_;
    uint64_t                pipeline_compared_ = 0;
    uint64_t                pipeline_failed_   = 0;

    // host side
    uint32_t                session_  = 0x5E550002;
    uint32_t                sequence_ = 0;
    size_t                  packet_cursor_ = 0;
    // Packets are named by their index, because the host's list moves when it grows.
    std::deque<size_t>      markers_in_, fractions_in_, events_in_;
    std::deque<readout::Packet>   fractions_due_;
    std::map<uint32_t, FractionTimes> fraction_times_;
    uint64_t                fractions_compared_ = 0;
    uint64_t                fractions_complete_ = 0;
    uint64_t                fraction_failures_  = 0;
    readout::CountingVariant counting_;

    // event stream
    readout::EventVariant   events_;
    std::deque<uint64_t>    received_words_;
    std::deque<uint64_t>    received_times_;
    std::deque<readout::Packet> events_due_;
    std::deque<size_t>      event_packets_in_;
    uint64_t                event_packets_compared_ = 0;
    uint64_t                event_words_ = 0;   // event words received, markers excluded
    uint64_t                event_packet_failures_ = 0;
    uint64_t                event_frame_failures_ = 0;

    // variant stage
    uint64_t                frames_done_ = 0;   // frames through the variant stage
    uint64_t                markers_checked_ = 0;
    uint64_t                latency_max_ = 0, latency_sum_ = 0, latency_count_ = 0;
    uint64_t                loss_frames_ = 0;
    uint64_t                counted_electrons_ = 0;
    uint64_t                multiple_blobs_ = 0;
    uint64_t                previous_timestamp_ = 0;
    int64_t                 previous_frame_ = -1;
    std::vector<std::pair<uint64_t, uint64_t>> marker_times_;  // sync time, device timestamp

    // link
    struct Arrival {
        uint64_t time;
        uint64_t wire;
        uint64_t data;
        uint8_t  type;
    };
    std::vector<Arrival> arrivals_;

    // progress
    std::chrono::steady_clock::time_point wall_start_ = std::chrono::steady_clock::now();
    uint64_t                next_progress_ = 0;
    uint64_t                streaming_start_ = 0;
};

// -- register commands

readout::RegisterCommand LongRun::command(uint8_t op, uint32_t address, uint32_t data) {
    readout::RegisterCommand request;
    request.op       = op;
    request.session  = session_;
    request.sequence = ++sequence_;
    request.address  = address;
    request.data     = data;

    readout::RegisterCommand reply;
    reply.status = 0xFF;
    size_t seen = sim_.host->replies.size();
    sim_.host->send_command(request);
    uint64_t end = sim_.now + 200 * US;
    while (sim_.host->replies.size() == seen && sim_.now < end) {
        sim_.step();
        if (streaming_) poll();
    }
    if (sim_.host->replies.size() == seen) {
        report.fail(format("no reply to the register command at %04X within 200 us", address));
        return reply;
    }
    reply = sim_.host->replies.back();
    if (reply.magic != readout::REGISTER_MAGIC || reply.op != uint8_t(op + 0x80) || reply.session != session_ ||
        reply.sequence != request.sequence || reply.address != address)
        report.fail(format("register reply fields differ from the command at %04X", address));
    return reply;
}

void LongRun::write(uint32_t address, uint32_t data) {
    auto reply = command(readout::REGISTER_WRITE, address, data);
    if (reply.status != readout::STATUS_DONE)
        report.fail(format("write of %08X to %04X gave status %d", data, address, reply.status));
}

uint32_t LongRun::read(uint32_t address) {
    auto reply = command(readout::REGISTER_READ, address, 0);
    if (reply.status != readout::STATUS_DONE) report.fail(format("read of %04X gave status %d", address, reply.status));
    return reply.data;
}

// -- sensor rows

// Before the first frame the sides send rows without a frame sync, so no frame
// starts. Then every row time belongs to a frame of the template.
RowSlot LongRun::filler(uint64_t index) {
    if (!streaming_) {
        RowSlot slot;
        slot.row.number = uint16_t(1000 + index % 24);
        slot.row.pixels.assign(readout::SENSOR_COLUMNS, readout::PIXEL_MIN);
        return slot;
    }
    if (upcoming_.empty()) queue_next_frame();
    RowSlot slot = std::move(upcoming_.front());
    upcoming_.pop_front();
    return slot;
}

void LongRun::queue_next_frame() {
    uint32_t number = next_frame_++;
    std::string seed = spec_.first_seed < 0 ? "" : " seed " + std::to_string(spec_.first_seed + long(number));
    std::istringstream text(spec_.header + "frame " + std::to_string(number) + spec_.frame_rest + seed + "\n" +
                            spec_.body + "end\n");
    readout::Case generated = readout::parse_case(text, spec_.name);
    const readout::CaseFrame& frame = generated.frames.at(0);
    auto result = readout::process_frame(frame.frame, frame.settings);

    FrameRecord record;
    record.number  = number;
    record.records = result.records;
    record.marker  = readout::pack_marker(result.marker);
    for (const auto& electron : result.records) record.model_electrons += electron.multiplicity;
    model_[number] = std::move(record);

    RowSlot sync;
    sync.row.frame_sync = true;
    sync.frame = int(number);
    upcoming_.push_back(std::move(sync));
    for (const auto& row : frame.frame.rows) {
        RowSlot slot;
        slot.row.number = row.number;
        slot.row.pixels = row.pixels;
        slot.frame = int(number);
        upcoming_.push_back(std::move(slot));
    }
}

void LongRun::row_started(uint64_t index) {
    const RowSlot& slot = sim_.schedule.at(index);
    if (!slot.row.frame_sync || slot.frame < 0) return;
    uint32_t number = uint32_t(slot.frame);
    if (sync_times_.count(number)) return;
    sync_times_[number] = sim_.now;
    auto found = model_.find(number);
    if (found != model_.end()) found->second.sync_time = sim_.now;
}

// -- tapped stream against the model, frame by frame

void LongRun::take_tapped() {
    while (!tapped.empty()) {
        TappedWord word = tapped.front();
        tapped.pop_front();
        if (!readout::is_marker_word(word.data)) {
            building_.records.push_back(readout::unpack_record(word.data));
            continue;
        }
        int index = readout::marker_index(word.data);
        if (index != marker_index_) report.fail(format("marker word %d out of order, expected %d", index, marker_index_));
        marker_index_ = index + 1;
        if (index >= 0 && index < readout::MARKER_WORDS) building_.marker[size_t(index)] = word.data;
        if (index == readout::MARKER_WORDS - 1) {
            building_.time = sim_.now;
            compare_pipeline(building_);
            variant_queue_.push_back(std::move(building_));
            building_ = TappedFrame{};
            marker_index_ = 0;
        }
    }
}

void LongRun::compare_pipeline(const TappedFrame& frame) {
    auto marker = readout::unpack_marker(frame.marker);
    std::string name = "frame " + std::to_string(marker.frame_number);
    auto found = model_.find(marker.frame_number);
    if (found == model_.end()) {
        report.fail(name + ": marker of a frame that was never sent");
        ++pipeline_failed_;
        return;
    }
    const FrameRecord& expected = found->second;
    auto records = frame.records;
    readout::sort_records(records);
    auto wanted = expected.records;
    if (!wanted.empty() && plant("record")) wanted[0].x_q2 ^= 1;
    bool good = true;
    if (records != wanted) {
        good = false;
        report.fail(name + ": records differ from the model (" + std::to_string(records.size()) + " records, model " +
                    std::to_string(expected.records.size()) + ")");
    }
    for (int i : {0, 3, 4, 5, 6, 7})
        if (frame.marker[size_t(i)] != expected.marker[size_t(i)]) {
            good = false;
            report.fail(name + format(": pipeline marker word %d %016llX, model %016llX", i,
                                      static_cast<unsigned long long>(frame.marker[size_t(i)]),
                                      static_cast<unsigned long long>(expected.marker[size_t(i)])));
        }
    ++pipeline_compared_;
    if (!good) ++pipeline_failed_;
    model_electrons_ += expected.model_electrons;

    // frames before this one are gone for good
    model_.erase(model_.begin(), std::next(found));
}

// -- packets by type, in arrival order

void LongRun::take_packets() {
    auto& packets = sim_.host->packets;
    for (; packet_cursor_ < packets.size(); ++packet_cursor_) {
        const DataPacket& packet = packets[packet_cursor_];
        arrivals_.push_back({packet.time, wire_bytes(packet.payload.size()), packet.payload.size(),
                             packet.header.type});
        if (packet.header.type == readout::PACKET_MARKER) markers_in_.push_back(packet_cursor_);
        else if (packet.header.type == readout::PACKET_FRACTION && spec_.model.counting) fractions_in_.push_back(packet_cursor_);
        else if (packet.header.type == readout::PACKET_EVENT && spec_.model.event) events_in_.push_back(packet_cursor_);
        else report.fail("data packet of type " + std::to_string(packet.header.type));
    }
}

void LongRun::check_marker(const readout::FrameMarker& marker, uint64_t time) {
    ++markers_checked_;
    counted_electrons_ += marker.electrons;
    multiple_blobs_    += marker.multiple_blobs;

    struct Loss {
        const char* name;
        uint64_t    value;
    };
    const Loss losses[] = {
        {"dropped", marker.dropped},           {"partial", marker.partial},
        {"left missing", marker.left_missing}, {"right missing", marker.right_missing},
        {"label overflows", marker.label_overflows},       {"ring overflows", marker.ring_overflows},
        {"queue overflows", marker.queue_overflows},       {"fragment overflows", marker.fragment_overflows},
        {"sort overflows", marker.sort_overflows},         {"FIFO overflows", marker.fifo_overflows},
        {"oversized blobs", marker.oversized_blobs},       {"variant drops", marker.variant_drops},
        {"variant saturations", marker.variant_saturations}};
    std::string moved;
    if (plant("loss")) moved += " planted 1";
    for (const auto& loss : losses)
        if (loss.value) moved += format(" %s %llu", loss.name, static_cast<unsigned long long>(loss.value));
    if (!moved.empty()) {
        ++loss_frames_;
        report.fail("frame " + std::to_string(marker.frame_number) + " marker counts a loss:" + moved);
    }

    // timestamp step against the frame syncs, in 8 ns ticks
    auto sync = sync_times_.find(marker.frame_number);
    if (sync == sync_times_.end()) {
        report.fail("frame " + std::to_string(marker.frame_number) + ": marker without a frame sync sent");
        return;
    }
    if (previous_frame_ >= 0 && marker.frame_number == uint32_t(previous_frame_ + 1)) {
        double sensor = double(sync->second - sync_times_[uint32_t(previous_frame_)]) / 8000.0;
        double device = double(marker.timestamp) - double(previous_timestamp_);
        if (plant("timestamp")) device += 1000.0;
        if (std::fabs(sensor - device) > 400.0)
            report.fail(format("frame %u: timestamp step %.0f ticks, frame syncs %.0f ticks apart",
                               marker.frame_number, device, sensor));
    } else if (previous_frame_ >= 0) {
        report.fail(format("frame %u follows frame %lld", marker.frame_number, static_cast<long long>(previous_frame_)));
    }
    if (marker.scan != 0) report.fail("frame " + std::to_string(marker.frame_number) + ": scan position without strobes");
    previous_frame_     = marker.frame_number;
    previous_timestamp_ = marker.timestamp;
    marker_times_.emplace_back(sync->second, marker.timestamp);
    (void)time;
}

// -- counting variant: the model fed with the words the core took

void LongRun::counting_stage() {
    while (!variant_queue_.empty() && !markers_in_.empty()) {
        TappedFrame frame = std::move(variant_queue_.front());
        variant_queue_.pop_front();
        DataPacket* packet = &sim_.host->packets[markers_in_.front()];
        markers_in_.pop_front();

        auto pipeline = readout::unpack_marker(frame.marker);
        if (packet->header.arg0 != pipeline.frame_number || packet->payload.size() != 72) {
            report.fail(format("marker packet of frame %u, size %zu, where frame %u ended", packet->header.arg0,
                               packet->payload.size(), pipeline.frame_number));
            continue;
        }
        readout::MarkerWords words{};
        for (int i = 0; i < 9; ++i) words[size_t(i)] = readout::get_be(packet->payload.data() + 8 * i, 8);
        auto sent = readout::unpack_marker(words);
        check_marker(sent, packet->time);

        auto result = counting_.frame(frame.records, pipeline, sent.timestamp, sent.scan);
        if (plant("marker")) result.marker_packet.payload[8 * 3 + 7] ^= 1;
        record_latency(packet->time - frame.time);
        if (packet->payload != result.marker_packet.payload ||
            packet->header.sequence != result.marker_packet.header.sequence)
            report.fail("frame " + std::to_string(pipeline.frame_number) + ": marker packet differs from the model");
        ++frames_done_;
        if (result.fraction_done) {
            FractionTimes& times = fraction_times_[result.fraction.number];
            times.number = result.fraction.number;
            times.swap   = frame.time;
            for (auto& due : result.fraction_packets) fractions_due_.push_back(std::move(due));
            report.note(format("fraction %u ended at frame %u (%u frames, bank %u), %zu packets due",
                               result.fraction.number, pipeline.frame_number, result.fraction.frames,
                               result.fraction.bank, result.fraction_packets.size()));
        }
    }

    // fraction packets in order against the model
    while (!fractions_in_.empty() && !fractions_due_.empty()) {
        DataPacket* packet = &sim_.host->packets[fractions_in_.front()];
        fractions_in_.pop_front();
        readout::Packet want = std::move(fractions_due_.front());
        fractions_due_.pop_front();
        if (plant("fraction")) want.payload[0] ^= 1;

        FractionTimes& times = fraction_times_[packet->header.arg0];
        times.number = packet->header.arg0;
        if (times.packets == 0) times.first = packet->time;
        times.last = packet->time;
        ++times.packets;
        times.data += packet->payload.size();

        if (packet->header.arg0 != want.header.arg0 || packet->header.arg1 != want.header.arg1 ||
            packet->header.sequence != want.header.sequence || packet->header.flags != want.header.flags) {
            ++fraction_failures_;
            report.fail(format("fraction packet %u/%u sequence %u flags %u, model %u/%u sequence %u flags %u",
                               packet->header.arg0, packet->header.arg1 >> 8, packet->header.sequence,
                               packet->header.flags, want.header.arg0, want.header.arg1 >> 8, want.header.sequence,
                               want.header.flags));
        } else if (packet->payload != want.payload) {
            ++fraction_failures_;
            int differing = 0;
            for (size_t b = 0; b + 9 <= std::min(packet->payload.size(), want.payload.size()); b += 9)
                differing += !std::equal(packet->payload.begin() + long(b), packet->payload.begin() + long(b) + 9,
                                         want.payload.begin() + long(b));
            report.fail(format("fraction %u packet at word %u: %d word pairs differ from the model",
                               want.header.arg0, want.header.arg1 >> 8, differing));
        }
        ++fractions_compared_;
        if (packet->header.flags & 1) {
            times.done = true;
            ++fractions_complete_;
            report.note(format("fraction %u sent: %llu packets from %.3f to %.3f ms", times.number,
                               static_cast<unsigned long long>(times.packets), double(times.first) / double(MS),
                               double(times.last) / double(MS)));
        }
        packet->payload = Bytes();
    }
}

// -- event variant: k events per record in the order taken, markers inline

void LongRun::event_stage() {
    for (; !events_in_.empty(); events_in_.pop_front()) {
        const DataPacket* packet = &sim_.host->packets[events_in_.front()];
        for (size_t b = 0; b + 8 <= packet->payload.size(); b += 8)
        {
            received_words_.push_back(readout::get_be(packet->payload.data() + b, 8));
            received_times_.push_back(packet->time);
        }
        event_packets_in_.push_back(events_in_.front());
    }

    // A frame is taken from the stream once its events and marker are in. The
    // model expands the records in the order the core took them.
    while (!variant_queue_.empty()) {
        const TappedFrame& frame = variant_queue_.front();
        size_t count = 0;
        for (const auto& record : frame.records) count += record.multiplicity;
        if (received_words_.size() < count + readout::MARKER_WORDS) break;

        auto pipeline = readout::unpack_marker(frame.marker);
        readout::MarkerWords words{};
        for (int i = 0; i < readout::MARKER_WORDS; ++i) words[size_t(i)] = received_words_[count + size_t(i)];
        auto sent = readout::unpack_marker(words);
        check_marker(sent, sim_.now);

        auto result = events_.frame(frame.records, pipeline, sent.timestamp, sent.scan);
        if (plant("event")) result.words[0] ^= uint64_t(1) << 40;
        record_latency(received_times_[count + readout::MARKER_WORDS - 1] - frame.time);
        std::vector<uint64_t> got(received_words_.begin(), received_words_.begin() + long(count + readout::MARKER_WORDS));
        if (got != result.words) {
            ++event_frame_failures_;
            auto sorted_got = got, sorted_want = result.words;
            std::sort(sorted_got.begin(), sorted_got.end());
            std::sort(sorted_want.begin(), sorted_want.end());
            report.fail(format("frame %u: %zu words received, model %zu, %s", pipeline.frame_number, got.size(),
                               result.words.size(),
                               sorted_got == sorted_want ? "same words in another order" : "words differ"));
        }
        received_words_.erase(received_words_.begin(), received_words_.begin() + long(count + readout::MARKER_WORDS));
        received_times_.erase(received_times_.begin(), received_times_.begin() + long(count + readout::MARKER_WORDS));
        event_words_ += count;
        for (auto& packet : result.packets) events_due_.push_back(std::move(packet));
        ++frames_done_;
        variant_queue_.pop_front();
    }

    // event packets in order against the model
    while (!event_packets_in_.empty() && !events_due_.empty()) {
        DataPacket* packet = &sim_.host->packets[event_packets_in_.front()];
        event_packets_in_.pop_front();
        readout::Packet want = std::move(events_due_.front());
        events_due_.pop_front();
        if (plant("event_packet")) want.payload[8] ^= 1;
        if (packet->header.arg0 != want.header.arg0 || packet->header.arg1 != want.header.arg1 ||
            packet->header.sequence != want.header.sequence || packet->header.flags != want.header.flags ||
            packet->payload != want.payload) {
            ++event_packet_failures_;
            if (event_packet_failures_ <= 10)
                report.fail(format("event packet sequence %u words %u at %u, model sequence %u words %u at %u%s",
                                   packet->header.sequence, packet->header.arg1 >> 16, packet->header.arg0,
                                   want.header.sequence, want.header.arg1 >> 16, want.header.arg0,
                                   packet->payload == want.payload ? "" : ", payload differs"));
        }
        ++event_packets_compared_;
        packet->payload = Bytes();
    }
}

bool LongRun::finished() const {
    return frames_done_ >= uint64_t(spec_.frames) && fractions_complete_ >= uint64_t(spec_.fractions);
}

void LongRun::poll() {
    take_tapped();
    take_packets();
    if (spec_.model.counting) counting_stage();
    else                      event_stage();

    uint64_t oldest = std::min(sim_.left->row_index(), sim_.right->row_index());
    if (oldest > 4) sim_.schedule.forget_before(oldest - 4);
}

// -- scenario

void LongRun::execute() {
    sim_.schedule.filler = [this](uint64_t index) { return filler(index); };
    sim_.left->on_row_start  = [this](uint64_t index) { row_started(index); };
    sim_.right->on_row_start = [this](uint64_t index) { row_started(index); };

    sim_.run_until([&] { return sim_.top->phy_reset_n; }, 2 * MS, "the power-up timer");
    sim_.run_for(60 * US);
    uint32_t id = read(REG_ID);
    if (id != 0x42444544) report.fail(format("ID register reads %08X", id));

    write(REG_HOST_IP, sim_.host->host_ip);
    write(REG_HOST_MAC_LOW, uint32_t(readout::get_be(sim_.host->host_mac.data() + 2, 4)));
    write(REG_HOST_MAC_HIGH, uint32_t(readout::get_be(sim_.host->host_mac.data(), 2)));
    write(REG_HOST_PORT, sim_.host->data_port);

    const auto& settings = spec_.model.frames.front().settings;
    if (settings.correction.offsets != readout::CorrectionSettings{}.offsets)
        throw std::runtime_error("a long case keeps the offset table at 0");
    write(REG_THRESHOLD, settings.correction.threshold);
    write(REG_HIT_LEVEL, settings.correction.hit_level);
    for (int i = 0; i < 6; ++i) write(REG_ESTIMATOR + 4 * uint32_t(i), settings.estimator.words[i]);

    if (spec_.model.counting) {
        uint32_t configuration = read(REG_CONFIGURATION);
        if (int(configuration & 0xFFF) != (spec_.model.counting_settings.fraction_lines & 0xFFF))
            throw std::runtime_error(format("the core is built with %u fraction lines, the case asks for %d",
                                            configuration & 0xFFF, spec_.model.counting_settings.fraction_lines));
        write(REG_FRAMES_PER_FRACTION, uint32_t(spec_.model.counting_settings.frames_per_fraction));
    } else {
        uint32_t variant = read(REG_VARIANT);
        uint32_t configuration = read(REG_CONFIGURATION);
        if (variant != 1) throw std::runtime_error(format("VARIANT reads %u in an event case", variant));
        if (((configuration >> 16) & 0xFF) != 20)
            report.fail(format("the event ring has 2^%u entries, the full-size ring 2^20", (configuration >> 16) & 0xFF));
        report.note(format("event ring of %u entries", 1u << ((configuration >> 16) & 0xFF)));
    }
    write(REG_CONTROL, CONTROL_ACQUIRE);
    if (spec_.model.counting)
        sim_.run_until([&] { return (read(REG_VARIANT_STATUS) & 1) == 0; }, 25 * MS, "the bank clear");
    sim_.run_until([&] { return (read(REG_STATUS) & 3) == 3; }, 5 * MS, "both sides trained");
    report.note("both sides trained, frames start");

    int resets_before = sys_resets;
    streaming_ = true;
    streaming_start_ = sim_.now;
    next_progress_ = sim_.now;
    uint64_t deadline = sim_.now + spec_.timeout_ms * MS;
    while (!finished()) {
        if (sim_.now >= deadline) {
            report.fail(format("time-out after %llu ms of frames", static_cast<unsigned long long>(spec_.timeout_ms)));
            break;
        }
        for (int i = 0; i < 2000; ++i) sim_.step();
        poll();
        if (sim_.now >= next_progress_) {
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
            report.note(format("progress: %u frames queued, %llu compared, %llu through the variant, %llu fractions "
                               "sent, %.0f s wall",
                               next_frame_, static_cast<unsigned long long>(pipeline_compared_),
                               static_cast<unsigned long long>(frames_done_),
                               static_cast<unsigned long long>(fractions_complete_), wall));
            next_progress_ += 10 * MS;
        }
    }
    if (sys_resets != resets_before) report.fail("sys reset during the frames");
    final_checks();
}

void LongRun::final_checks() {
    uint32_t started = read(REG_FRAME_COUNT);
    report.note(format("FRAME_COUNT %u at the end", started));

    // loss totals other than markers sent, k > 1 blobs and electrons stay 0
    for (int i = 0; i < 18; ++i) {
        uint32_t value = read(REG_LOSS_TOTALS + 4 * uint32_t(i));
        if (i == 0 || i == 11 || i == 15) {
            report.note(format("loss total %2d reads %u", i, value));
            continue;
        }
        if (value) report.fail(format("loss total %d reads %u", i, value));
    }
    if (spec_.model.counting) {
        uint32_t held = read(REG_SWAPS_HELD), drops = read(REG_DROPS), saturations = read(REG_SATURATIONS);
        uint32_t sent = read(REG_FRACTIONS_SENT);
        report.note(format("SWAPS_HELD %u, DROPS %u, SATURATIONS %u, FRACTIONS_SENT %u", held, drops, saturations, sent));
        if (held || drops || saturations) report.fail("the counting core counts a held swap, a drop or a saturation");
        if (sent < fractions_complete_) report.fail("FRACTIONS_SENT below the fractions received");
    } else {
        uint32_t status = read(REG_VARIANT_STATUS), drops = read(REG_DROPS);
        report.note(format("VARIANT_STATUS %08X, DROPS %u, RECORDS %u, ELECTRONS %u, MARKERS %u", status, drops,
                           read(REG_RECORDS), read(REG_ELECTRONS), read(REG_MARKERS)));
        if (drops || (status & 6)) report.fail("the event core counts a drop, or its ring is at the reserve or holds a marker");
    }
    int monitors = sim_.top->monitor_errors + sim_.top->sram_errors;
    if (monitors) report.fail(std::to_string(monitors) + " monitor errors in the device ports and SRAM");
    if (pipeline_compared_ == 0) report.fail("no frame was compared with the model");
}

// -- measured figures

void LongRun::summary() {
    std::printf("\n==== %s\n", spec_.name.c_str());
    double scale = plant("rate") ? 1.5 : 1.0;
    uint32_t per_fraction = uint32_t(counting_.settings().frames_per_fraction) + (plant("period") ? 1 : 0);
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
    std::printf("simulated                %10.3f ms, of which frames %10.3f ms\n", double(sim_.now) / double(MS),
                double(sim_.now - streaming_start_) / double(MS));
    std::printf("wall time                %10.0f s, %.2f s per simulated ms\n", wall, wall / (double(sim_.now) / double(MS)));

    // frame rate from the frame syncs sent and from the device timestamps
    if (marker_times_.size() >= 2) {
        const auto& first = marker_times_.front();
        const auto& last  = marker_times_.back();
        double frames = double(marker_times_.size() - 1);
        double sensor = double(last.first - first.first) / frames;
        double device = double(last.second - first.second) * 8000.0 / frames;
        std::printf("frames through variant   %10llu\n", static_cast<unsigned long long>(frames_done_));
        std::printf("frame period, syncs      %10.3f us, %.2f frames/s\n", sensor / double(US), double(1e12) / sensor);
        std::printf("frame period, timestamps %10.3f us, %.2f frames/s\n", device / double(US), double(1e12) / device);
        if (spec_.rates && double(1e12) / device < STATED_FRAME_RATE * scale)
            report.fail(format("%.2f frames/s, the stated rate is %.0f", double(1e12) / device, STATED_FRAME_RATE * scale));
    }
    if (latency_count_)
        std::printf("frame end to marker      %10.3f us mean, %.3f us largest, core to host\n",
                    double(latency_sum_) / double(latency_count_) / double(US), double(latency_max_) / double(US));
    std::printf("frames compared          %10llu, %llu differ from the model\n",
                static_cast<unsigned long long>(pipeline_compared_), static_cast<unsigned long long>(pipeline_failed_));
    std::printf("electrons                %10.1f per frame counted (sum of k), %.1f in the model records\n",
                markers_checked_ ? double(counted_electrons_) / double(markers_checked_) : 0.0,
                pipeline_compared_ ? double(model_electrons_) / double(pipeline_compared_) : 0.0);
    std::printf("blobs with k > 1         %10.1f per frame\n",
                markers_checked_ ? double(multiple_blobs_) / double(markers_checked_) : 0.0);
    std::printf("markers with a loss      %10llu of %llu\n", static_cast<unsigned long long>(loss_frames_),
                static_cast<unsigned long long>(markers_checked_));

    if (spec_.model.counting) {
        std::printf("fraction packets         %10llu compared, %llu differ\n",
                    static_cast<unsigned long long>(fractions_compared_),
                    static_cast<unsigned long long>(fraction_failures_));
        std::vector<const FractionTimes*> done;
        for (const auto& entry : fraction_times_)
            if (entry.second.done) done.push_back(&entry.second);
        for (const FractionTimes* times : done) {
            double send = double(times->last - times->first);
            uint64_t wire = 0, data = 0;
            for (const auto& arrival : arrivals_)
                if (arrival.time > times->first && arrival.time <= times->last) {
                    wire += arrival.wire;
                    data += arrival.type == readout::PACKET_FRACTION ? arrival.data - 0 : 0;
                }
            std::printf("fraction %-6u           %10.3f ms send time, %llu packets, %llu payload bytes, "
                        "%.2f MB/s on the wire while sending\n",
                        times->number, send / double(MS), static_cast<unsigned long long>(times->packets),
                        static_cast<unsigned long long>(times->data), double(wire) / (send * 1e-12) / 1e6);
        }
        for (const FractionTimes* times : done) {
            auto next = fraction_times_.find(times->number + uint32_t(counting_.settings().frames_per_fraction));
            if (next != fraction_times_.end() && next->second.swap && times->last >= next->second.swap)
                report.fail(format("fraction %u was still being sent when fraction %u ended", times->number,
                                   next->second.number));
        }
        for (size_t i = 1; i < done.size(); ++i) {
            double period = double(done[i]->first - done[i - 1]->first);
            uint64_t wire = 0, words = 0;
            for (const auto& arrival : arrivals_)
                if (arrival.time > done[i - 1]->first && arrival.time <= done[i]->first) {
                    wire += arrival.wire;
                    if (arrival.type == readout::PACKET_FRACTION) words += arrival.data;
                }
            std::printf("fraction period %u to %u  %10.3f ms, %.2f fractions/s, %.2f MB/s of fraction words, "
                        "%.2f MB/s on the wire\n",
                        done[i - 1]->number, done[i]->number, period / double(MS), 1e12 / period,
                        double(words) / (period * 1e-12) / 1e6, double(wire) / (period * 1e-12) / 1e6);
            if (done[i]->number - done[i - 1]->number != per_fraction)
                report.fail(format("fraction %u holds %u frames", done[i - 1]->number,
                                   done[i]->number - done[i - 1]->number));
            if (!spec_.rates) continue;
            if (1e12 / period < STATED_FRACTION_RATE * scale)
                report.fail(format("%.2f fractions/s, the stated rate is %.0f", 1e12 / period, STATED_FRACTION_RATE * scale));
            if (double(words) / (period * 1e-12) / 1e6 < STATED_FRACTION_MB * scale)
                report.fail(format("%.2f MB/s of fraction words, the stated rate is %.0f",
                                   double(words) / (period * 1e-12) / 1e6, STATED_FRACTION_MB * scale));
        }
        if (spec_.rates && done.size() < 2) report.fail("fewer than two whole fractions, so no fraction period was measured");
    }
    if (spec_.model.event) {
        std::printf("event packets            %10llu compared, %llu differ, %llu frames with other words\n",
                    static_cast<unsigned long long>(event_packets_compared_),
                    static_cast<unsigned long long>(event_packet_failures_),
                    static_cast<unsigned long long>(event_frame_failures_));
        uint64_t first = NEVER, last = 0, wire = 0, data = 0;
        for (const auto& arrival : arrivals_)
            if (arrival.type == readout::PACKET_EVENT) {
                first = std::min(first, arrival.time);
                last  = std::max(last, arrival.time);
            }
        for (const auto& arrival : arrivals_)
            if (arrival.time > first && arrival.time <= last) {
                wire += arrival.wire;
                data += arrival.type == readout::PACKET_EVENT ? arrival.data : 0;
            }
        if (last > first && marker_times_.size() >= 2) {
            double span   = double(last - first) * 1e-12;
            double period = double(marker_times_.back().first - marker_times_.front().first) /
                            double(marker_times_.size() - 1) * 1e-12;
            double per_frame = double(event_words_) / double(std::max<uint64_t>(frames_done_, 1));
            std::printf("events                   %10llu, %.1f per frame, %.3f M/s at the frame rate, %.2f MB/s\n",
                        static_cast<unsigned long long>(event_words_), per_frame, per_frame / period / 1e6,
                        8.0 * per_frame / period / 1e6);
            std::printf("event packets on link    %10.3f ms span, %.2f MB/s of payload, %.2f MB/s on the wire\n",
                        span * 1e3, double(data) / span / 1e6, double(wire) / span / 1e6);
            if (spec_.rates && 8.0 * per_frame / period / 1e6 < STATED_EVENT_MB * scale)
                report.fail(format("%.2f MB/s of events, the stated rate is %.0f", 8.0 * per_frame / period / 1e6,
                                   STATED_EVENT_MB * scale));
        }
    }
    std::fflush(stdout);
}

}  // namespace

// =============================================================================
// DPI
// =============================================================================

void tb_record_word(unsigned long long data, int clearing) { tapped.push_back({data, clearing != 0}); }

void tb_sys_reset_event() { ++sys_resets; }

void tb_offset_write(int, int) {}
void tb_hot_pixel_write(int, int) {}
void tb_table_request(int, int, int) {}
void tb_stripe_release() {}
void tb_frame_start() {}
void tb_sorted_word(unsigned long long) {}
void tb_hot_pixel_issue(int, int) {}
void tb_stripe_reset_rise() {}

// =============================================================================
// Main
// =============================================================================

int main(int argc, char** argv) {
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s CASE [frames N] [fractions N] [rows N] [per_fraction N] [timeout_ms T]\n", argv[0]);
        return 2;
    }
    std::string path = argv[1];
    int status = 1;
    try {
        LongCase spec = load_case(path);
        for (int i = 2; i + 1 < argc; i += 2) {
            std::string name = argv[i];
            if (name == "frames") spec.frames = std::atoi(argv[i + 1]);
            else if (name == "fractions") spec.fractions = std::atoi(argv[i + 1]);
            else if (name == "timeout_ms") spec.timeout_ms = uint64_t(std::atoll(argv[i + 1]));
            else if (name == "rows") spec.frame_rest = std::string(" rows 0 ") + argv[i + 1];
            else if (name == "per_fraction") spec.model.counting_settings.frames_per_fraction = std::atoi(argv[i + 1]);
            else throw std::runtime_error("unknown option " + name);
        }
        report.note(format("%s: %d frames and %d fractions required", spec.name.c_str(), spec.frames, spec.fractions));

        Simulation sim({});
        current = &sim;
        sim.left->drift  = spec.left;
        sim.right->drift = spec.right;
        report.note(format("side clocks %+.0f and %+.0f ppm, wander %.0f and %.0f ppm", spec.left.ppm, spec.right.ppm,
                           spec.left.wander_ppm, spec.right.wander_ppm));
        sim.left->skew_bits  = {0, 2, 5, 1, 7, 3, 9, 4};
        sim.right->skew_bits = {6, 1, 0, 8, 3, 2, 5, 7};

        LongRun run(spec, sim);
        run.execute();
        run.summary();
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
