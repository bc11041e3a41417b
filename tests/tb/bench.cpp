// =============================================================================
// bench.cpp : clocks, sensor sides, RGMII host, event loop
// =============================================================================
#include "bench.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>

#include "Vtb_top.h"
#include "verilated.h"

namespace bench {

Log report;

// =============================================================================
// Log
// =============================================================================

void Log::fail(const std::string& message) {
    ++failures_;
    std::printf("FAIL %10.3f us: %s\n", double(now_) / double(US), message.c_str());
    std::fflush(stdout);
}

void Log::note(const std::string& message) {
    std::printf("     %10.3f us: %s\n", double(now_) / double(US), message.c_str());
    std::fflush(stdout);
}

// =============================================================================
// Row schedule
// =============================================================================

const RowSlot& RowSchedule::at(uint64_t index) {
    if (index < first_) throw std::logic_error("row time already forgotten");
    while (decided() <= index) {
        if (!pending.empty()) {
            slots_.push_back(std::move(pending.front()));
            pending.pop_front();
        } else {
            slots_.push_back(filler(decided()));
        }
    }
    return slots_[index - first_];
}

const readout::LinkRow& RowSlot::row_of(int side) const {
    static const readout::LinkRow frame_sync{true, 0, {}};
    return side == sync_side ? frame_sync : row;
}

void RowSchedule::forget_before(uint64_t index) {
    while (first_ < index && !slots_.empty()) {
        slots_.pop_front();
        ++first_;
    }
}

// =============================================================================
// Sensor side
// =============================================================================

SensorSide::SensorSide(Vtb_top* top, int side, RowSchedule* schedule)
    : top_(top), side_(side), schedule_(schedule) {
    cached_row_.fill(~uint64_t(0));
}

double SensorSide::period(double at) const {
    const double pi = 3.14159265358979;
    double ppm = drift.ppm + drift.wander_ppm * std::sin(2.0 * pi * at / drift.wander_period);
    return 2500.0 * (1.0 + ppm * 1e-6);
}

uint64_t SensorSide::next_time() const {
    if (!running_) return NEVER;
    double at = clock_next ? bit_time_ + period(bit_time_) / 2.0 : bit_time_;
    return uint64_t(std::llround(at));
}

uint8_t SensorSide::lane_bits(uint64_t bit) {
    uint8_t bits = 0;
    for (int lane = 0; lane < 8; ++lane) {
        uint8_t value;
        if (bit < uint64_t(skew_bits[lane])) {
            value = uint8_t(bit & 1);
        } else {
            uint64_t position = bit - uint64_t(skew_bits[lane]);
            uint64_t row = position / ROW_BITS;
            if (cached_row_[lane] != row) {
                cache_[lane] = readout::lane_row_words(schedule_->at(row).row_of(side_), side_, lane);
                cached_row_[lane] = row;
            }
            uint64_t offset = position % ROW_BITS;
            uint16_t word = cache_[lane][offset / readout::LINK_WORD_BITS];
            value = uint8_t((word >> (readout::LINK_WORD_BITS - 1 - offset % readout::LINK_WORD_BITS)) & 1);
        }
        bits |= uint8_t((value ^ ((invert >> lane) & 1)) << lane);
    }
    return bits;
}

void SensorSide::fire(uint64_t) {
    if (!clock_next) {
        // data change half a bit ahead of the clock edge, so data is centred
        if (bit_ == stop_row_ * ROW_BITS) {
            running_  = false;
            stop_row_ = ~uint64_t(0);
            return;
        }
        if (bit_ % ROW_BITS == 0 && on_row_start) on_row_start(bit_ / ROW_BITS);
        uint8_t bits = lane_bits(bit_);
        if (side_ == readout::SIDE_LEFT) top_->left_sensor_lane = bits;
        else                             top_->right_sensor_lane = bits;
        clock_next = true;
        return;
    }

    clock_ = !clock_;
    if (side_ == readout::SIDE_LEFT) top_->left_sensor_clock = clock_;
    else                             top_->right_sensor_clock = clock_;
    bit_time_ += period(bit_time_);
    ++bit_;
    clock_next = false;
}

void SensorSide::stop(uint64_t) {
    running_ = false;
}

void SensorSide::restart(uint64_t now, const SensorSide& reference) {
    uint64_t row = reference.bit() / ROW_BITS + 1;
    double   at  = reference.bit_time() + double(row * ROW_BITS - reference.bit()) * 2500.0;
    bit_       = row * ROW_BITS;
    bit_time_  = std::max(at, double(now) + 100.0);
    clock_next = false;
    running_   = true;
}

// =============================================================================
// Reference clock and actions
// =============================================================================

void ReferenceClock::fire(uint64_t) {
    top_->reference_clock = !top_->reference_clock;
    next_ += 20 * NS;
}

void Actions::fire(uint64_t now) {
    while (!queue_.empty() && queue_.begin()->first <= now) {
        auto action = std::move(queue_.begin()->second);
        queue_.erase(queue_.begin());
        action();
    }
}

// =============================================================================
// Host: receive side of the device
// =============================================================================

Host::Host(Vtb_top* top) : top_(top) {}

void Host::start_clock(uint64_t now) {
    running    = true;
    edge_time_ = double(now) + 2000.0;
    phase_     = 0;
}

uint64_t Host::next_time() const {
    if (!running) return NEVER;
    double period = 8000.0 * (1.0 + ppm * 1e-6);
    double offsets[4] = {-period / 4.0, 0.0, period / 4.0, period / 2.0};
    int phase = phase_;
    // data phases are skipped while the line stays idle
    bool quiet = tx_bytes_.empty() && !current_.first;
    if (quiet && (phase == 0 || phase == 2)) ++phase;
    return uint64_t(std::llround(edge_time_ + offsets[phase]));
}

void Host::fire(uint64_t) {
    bool quiet = tx_bytes_.empty() && !current_.first;
    if (quiet && (phase_ == 0 || phase_ == 2)) ++phase_;

    switch (phase_) {
    case 0:
        current_ = tx_bytes_.empty() ? std::make_pair(false, uint8_t(0)) : tx_bytes_.front();
        if (!tx_bytes_.empty()) tx_bytes_.pop_front();
        top_->rgmii_rxd    = current_.second & 0xF;
        top_->rgmii_rx_ctl = current_.first;
        break;
    case 1:
        rxc_ = true;
        top_->rgmii_rxc = 1;
        break;
    case 2:
        top_->rgmii_rxd = current_.second >> 4;
        break;
    case 3:
        rxc_ = false;
        top_->rgmii_rxc = 0;
        if (quiet) {
            current_ = {false, 0};
            top_->rgmii_rxd    = 0;
            top_->rgmii_rx_ctl = 0;
        }
        break;
    }

    if (++phase_ == 4) {
        phase_ = 0;
        edge_time_ += 8000.0 * (1.0 + ppm * 1e-6);
    }
}

void Host::send_frame(const readout::Bytes& frame) {
    readout::Bytes bytes = readout::with_preamble(frame);
    for (uint8_t byte : bytes) tx_bytes_.emplace_back(true, byte);
    for (int i = 0; i < 12; ++i) tx_bytes_.emplace_back(false, 0);
}

void Host::send_command(const readout::RegisterCommand& command) {
    send_payload(readout::pack_register(command));
}

void Host::send_payload(const readout::Bytes& payload) {
    readout::UdpDatagram datagram;
    datagram.destination_mac  = device_mac;
    datagram.source_mac       = host_mac;
    datagram.source_ip        = host_ip;
    datagram.destination_ip   = device_ip;
    datagram.source_port      = host_port;
    datagram.destination_port = readout::REGISTER_PORT;
    datagram.payload          = payload;
    send_frame(readout::build_udp_frame(datagram));
}

void Host::send_arp_request() {
    readout::ArpMessage message;
    message.operation  = readout::ARP_REQUEST;
    message.sender_mac = host_mac;
    message.sender_ip  = host_ip;
    message.target_ip  = device_ip;
    readout::MacAddress broadcast{{0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF}};
    send_frame(readout::build_arp_frame(broadcast, host_mac, message));
}

// =============================================================================
// Host: transmit side of the device
// =============================================================================

void Host::device_reset() {
    ip_identification_ = -1;
    sequence_.clear();
}

void Host::observe(uint64_t now) {
    bool txc = top_->rgmii_txc;
    if (txc == txc_) return;
    txc_ = txc;

    if (txc) {
        low_nibble_ = top_->rgmii_txd & 0xF;
        low_enable_ = top_->rgmii_tx_ctl;
        return;
    }

    uint8_t byte  = uint8_t(low_nibble_ | ((top_->rgmii_txd & 0xF) << 4));
    bool    error = low_enable_ != bool(top_->rgmii_tx_ctl);
    if (low_enable_) {
        if (!in_frame_) {
            in_frame_   = true;
            gap_before_ = idle_bytes_;
            raw_.clear();
        }
        if (error) report.fail("RGMII: TX_ER asserted inside a frame");
        raw_.push_back(byte);
    } else {
        if (error) report.fail("RGMII: TX_ER asserted between frames");
        if (in_frame_) {
            in_frame_ = false;
            frame_done(now);
            idle_bytes_ = 0;
        }
        ++idle_bytes_;
    }
}

void Host::frame_done(uint64_t now) {
    ++frames_received;
    last_frame_time = now;

    // a sys reset cuts the frame on the wire, which the host drops
    if (reset_time && now >= reset_time && now < reset_time + 2 * US) {
        readout::Bytes frame(raw_.size() > 8 ? raw_.begin() + 8 : raw_.end(), raw_.end());
        if (frame.size() < 64 || readout::crc32(frame.data(), frame.size() - 4) !=
                                     uint32_t(frame[frame.size() - 4] | frame[frame.size() - 3] << 8 |
                                              frame[frame.size() - 2] << 16 | uint32_t(frame[frame.size() - 1]) << 24)) {
            report.note("RGMII: frame cut by the sys reset, dropped");
            return;
        }
    }

    size_t start = 0;
    while (start < raw_.size() && raw_[start] == 0x55) ++start;
    if (start != 7 || start >= raw_.size() || raw_[start] != 0xD5) {
        report.fail("RGMII: frame without seven preamble bytes and SFD");
        return;
    }
    readout::Bytes frame(raw_.begin() + long(start) + 1, raw_.end());
    static bool corrupted = false;
    const char* planted = std::getenv("TB_PLANT");
    if (planted && std::string(planted) == "ethernet" && !corrupted && frame.size() > 20) {
        frame[20] ^= 0x10;
        corrupted = true;
    }
    if (gap_before_ < 12) report.fail("RGMII: inter-frame gap of " + std::to_string(gap_before_) + " bytes");
    if (frame.size() < 64) {
        report.fail("RGMII: frame of " + std::to_string(frame.size()) + " bytes");
        return;
    }
    uint32_t fcs = readout::crc32(frame.data(), frame.size() - 4);
    uint32_t sent = uint32_t(readout::get_be(frame.data() + frame.size() - 4, 4));
    sent = ((sent & 0xFF) << 24) | ((sent & 0xFF00) << 8) | ((sent >> 8) & 0xFF00) | (sent >> 24);
    if (fcs != sent) {
        report.fail("RGMII: bad FCS");
        return;
    }

    uint16_t type = uint16_t(readout::get_be(frame.data() + 12, 2));
    if (type == readout::ETHERTYPE_ARP) {
        arp_replies.push_back(frame);
        return;
    }
    readout::UdpDatagram datagram;
    std::string error;
    if (!readout::parse_udp_frame(frame, datagram, &error)) {
        report.fail("RGMII: transmitted frame rejected: " + error);
        return;
    }
    if (ip_identification_ >= 0 && datagram.identification != uint16_t(ip_identification_ + 1))
        report.fail("IPv4 identification " + std::to_string(datagram.identification) + " after " +
                 std::to_string(ip_identification_));
    ip_identification_ = datagram.identification;
    if (!datagram.dont_fragment || datagram.ttl != 64) report.fail("IPv4 header: DF or TTL wrong");
    bool own_ip = datagram.source_ip == device_ip || (device_ip_previous && datagram.source_ip == device_ip_previous);
    if (datagram.source_mac != device_mac || !own_ip) report.fail("UDP frame from another source address");

    if (datagram.source_port == readout::REGISTER_PORT) {
        if (datagram.destination_port != host_port || datagram.destination_ip != host_ip ||
            datagram.destination_mac != host_mac)
            report.fail("register reply sent to the wrong address");
        readout::RegisterCommand reply;
        if (!readout::parse_register(datagram.payload, reply)) {
            report.fail("register reply of " + std::to_string(datagram.payload.size()) + " bytes");
            return;
        }
        replies.push_back(reply);
        return;
    }

    if (datagram.source_port != readout::DATA_SOURCE_PORT) {
        report.fail("UDP frame from port " + std::to_string(datagram.source_port));
        return;
    }
    if (datagram.destination_port != data_port || datagram.destination_ip != host_ip ||
        datagram.destination_mac != host_mac)
        report.fail("data packet sent to the wrong address");
    if (datagram.payload.size() < size_t(readout::PACKET_HEADER_BYTES)) {
        report.fail("data packet shorter than its header");
        return;
    }
    DataPacket packet;
    packet.header = readout::unpack_header(datagram.payload.data());
    packet.payload.assign(datagram.payload.begin() + readout::PACKET_HEADER_BYTES, datagram.payload.end());
    packet.time = now;
    if (packet.header.magic != readout::DATA_MAGIC) report.fail("data packet magic");
    auto& expected = sequence_[packet.header.type];
    if (packet.header.sequence != uint32_t(expected))
        report.fail("packet type " + std::to_string(packet.header.type) + " sequence " +
                 std::to_string(packet.header.sequence) + ", expected " + std::to_string(expected));
    expected = int64_t(packet.header.sequence) + 1;
    packets.push_back(std::move(packet));
}

// =============================================================================
// Simulation
// =============================================================================

Simulation::Simulation(const std::vector<std::string>& plusargs) {
    context = new VerilatedContext;
    std::vector<const char*> arguments{"tb"};
    for (const auto& argument : plusargs) arguments.push_back(argument.c_str());
    context->commandArgs(int(arguments.size()), arguments.data());
    top = new Vtb_top(context);

    left      = std::make_unique<SensorSide>(top, readout::SIDE_LEFT, &schedule);
    right     = std::make_unique<SensorSide>(top, readout::SIDE_RIGHT, &schedule);
    reference = std::make_unique<ReferenceClock>(top);
    host      = std::make_unique<Host>(top);
    sources_  = {reference.get(), left.get(), right.get(), host.get(), &actions};

    top->reference_clock    = 0;
    top->left_sensor_clock  = 0;
    top->right_sensor_clock = 0;
    top->rgmii_rxc          = 0;
    top->force_sys_reset    = 0;
    top->force_stripe_hold  = 0;
    top->eval();
}

Simulation::~Simulation() {
    top->final();
    delete top;
    delete context;
}

void Simulation::step() {
    uint64_t next = NEVER;
    for (Source* source : sources_) next = std::min(next, source->next_time());
    if (top->eventsPending()) next = std::min<uint64_t>(next, top->nextTimeSlot());
    if (next == NEVER) throw std::logic_error("nothing left to simulate");
    now = next;
    context->time(now);
    report.set_time(now);
    for (Source* source : sources_)
        if (source->next_time() == now) source->fire(now);
    top->eval();
    host->observe(now);
}

void Simulation::run_for(uint64_t duration) {
    uint64_t end = now + duration;
    while (now < end) step();
}

bool Simulation::run_until(const std::function<bool()>& done, uint64_t timeout, const std::string& what) {
    uint64_t end = now + timeout;
    while (!done()) {
        if (now >= end) {
            report.fail("timed out waiting for " + what);
            return false;
        }
        step();
    }
    return true;
}

}  // namespace bench
