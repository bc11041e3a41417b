// =============================================================================
// bench.hpp : top-level testbench kernel and board models
// =============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "counting.hpp"
#include "frame.hpp"
#include "host_link.hpp"
#include "sensor_link.hpp"

class Vtb_top;
class VerilatedContext;

namespace bench {

constexpr uint64_t PS = 1;
constexpr uint64_t NS = 1000;
constexpr uint64_t US = 1000 * NS;
constexpr uint64_t MS = 1000 * US;
constexpr uint64_t NEVER = ~uint64_t(0);

// =============================================================================
// Failures
// =============================================================================

class Log {
public:
    void fail(const std::string& message);
    void note(const std::string& message);
    void check(bool condition, const std::string& message) {
        if (!condition) fail(message);
    }

    int  failures() const { return failures_; }
    void set_time(uint64_t now) { now_ = now; }

private:
    int      failures_ = 0;
    uint64_t now_      = 0;
};

extern Log report;

// =============================================================================
// Event sources
// =============================================================================

class Source {
public:
    virtual ~Source() = default;
    virtual uint64_t next_time() const = 0;
    virtual void     fire(uint64_t now) = 0;
};

// =============================================================================
// Sensor
// =============================================================================

// One entry per row time, shared by both sides so that they stay in step.
// A side named in sync_side sends a frame sync in place of the row, which
// opens sent frame sync_frame on that side alone.
struct RowSlot {
    readout::LinkRow row;
    int              frame      = -1;  // index into the sent frames, -1 before the first sync
    int              sync_side  = -1;
    int              sync_frame = -1;

    const readout::LinkRow& row_of(int side) const;
};

class RowSchedule {
public:
    // rows appended by the scenario, taken before any filler
    std::deque<RowSlot> pending;

    // called for a row time that nothing was queued for
    std::function<RowSlot(uint64_t index)> filler;

    const RowSlot& at(uint64_t index);
    uint64_t       decided() const { return first_ + slots_.size(); }
    void           forget_before(uint64_t index);

private:
    std::deque<RowSlot> slots_;
    uint64_t            first_ = 0;
};

struct DriftSettings {
    double ppm           = 0.0;
    double wander_ppm    = 0.0;
    double wander_period = 200.0 * US;
    double phase_ps      = 0.0;
};

class SensorSide : public Source {
public:
    SensorSide(Vtb_top* top, int side, RowSchedule* schedule);

    uint64_t next_time() const override;
    void     fire(uint64_t now) override;

    void stop(uint64_t now);
    void stop_at_row(uint64_t row) { stop_row_ = row; }
    void restart(uint64_t now, const SensorSide& reference);

    DriftSettings                     drift;
    std::array<int, 8>                skew_bits{};
    uint8_t                           invert = 0;
    std::function<void(uint64_t row)> on_row_start;

    bool     running() const { return running_; }
    uint64_t row_index() const { return bit_ / ROW_BITS; }
    uint64_t bit() const { return bit_; }
    double   bit_time() const { return bit_time_; }

    static constexpr uint64_t ROW_BITS = uint64_t(readout::ROW_WORDS) * readout::LINK_WORD_BITS;

private:
    double  period(double at) const;
    uint8_t lane_bits(uint64_t bit);

    Vtb_top*     top_;
    int          side_;
    RowSchedule* schedule_;
    bool         running_   = true;
    uint64_t     stop_row_  = ~uint64_t(0);
    bool         clock_next = false;
    bool         clock_     = false;
    uint64_t     bit_       = 0;
    double       bit_time_  = 1000.0;

    std::array<uint64_t, 8>                                   cached_row_;
    std::array<std::array<uint16_t, readout::ROW_WORDS>, 8>   cache_{};
};

// =============================================================================
// Reference clock and timed actions
// =============================================================================

class ReferenceClock : public Source {
public:
    explicit ReferenceClock(Vtb_top* top) : top_(top) {}
    uint64_t next_time() const override { return next_; }
    void     fire(uint64_t now) override;

private:
    Vtb_top* top_;
    uint64_t next_ = 20 * NS;
};

class Actions : public Source {
public:
    void     at(uint64_t time, std::function<void()> action) { queue_.emplace(time, std::move(action)); }
    uint64_t next_time() const override { return queue_.empty() ? NEVER : queue_.begin()->first; }
    void     fire(uint64_t now) override;

private:
    std::multimap<uint64_t, std::function<void()>> queue_;
};

// =============================================================================
// RGMII PHY and host
// =============================================================================

struct DataPacket {
    readout::PacketHeader header;
    readout::Bytes        payload;  // after the header
    uint64_t              time = 0;
};

struct RegisterReply {
    bool                     received = false;
    readout::RegisterCommand reply;
};

class Host : public Source {
public:
    explicit Host(Vtb_top* top);

    uint64_t next_time() const override;
    void     fire(uint64_t now) override;
    void     observe(uint64_t now);

    // receive clock of the PHY
    double ppm     = 80.0;
    bool   running = true;
    void   stop_clock() { running = false; }
    void   start_clock(uint64_t now);

    // addresses
    readout::MacAddress host_mac{{0x02, 0x00, 0x00, 0x00, 0x00, 0x99}};
    uint32_t            host_ip   = 0xC0A80101;
    uint16_t            host_port = 40000;
    uint16_t            data_port = 50002;
    readout::MacAddress device_mac{{0x02, 0x42, 0x44, 0x45, 0x44, 0x00}};
    uint32_t            device_ip = 0xC0A80164;
    uint32_t            device_ip_previous = 0;  // also taken while LOCAL_IP changes

    // frames to the device
    void send_frame(const readout::Bytes& frame);
    void send_command(const readout::RegisterCommand& command);
    void send_payload(const readout::Bytes& payload);
    void send_arp_request();
    bool sending() const { return !tx_bytes_.empty(); }

    // what came back
    std::vector<DataPacket>               packets;
    std::vector<readout::RegisterCommand> replies;
    std::vector<readout::Bytes>           arp_replies;
    uint64_t                              frames_received = 0;
    uint64_t                              last_frame_time = 0;

    // sys reset seen by the bench, restarts the per-reset checks
    void device_reset();
    uint64_t reset_time = 0;

private:
    void frame_done(uint64_t now);

    Vtb_top* top_;

    // receive side of the device
    std::deque<std::pair<bool, uint8_t>> tx_bytes_;  // {data valid, byte}
    double   edge_time_ = 3000.0;
    int      phase_     = 0;  // 0 rising data, 1 rising edge, 2 falling data, 3 falling edge
    bool     rxc_       = false;
    std::pair<bool, uint8_t> current_{false, 0};

    // transmit side of the device
    bool           txc_         = false;
    uint8_t        low_nibble_  = 0;
    bool           low_enable_  = false;
    bool           in_frame_    = false;
    readout::Bytes raw_;
    uint64_t       idle_bytes_  = 1000;
    uint64_t       gap_before_  = 0;
    int64_t        ip_identification_ = -1;
    std::map<int, int64_t> sequence_;
};

// =============================================================================
// Simulation
// =============================================================================

class Simulation {
public:
    explicit Simulation(const std::vector<std::string>& plusargs);
    ~Simulation();

    Vtb_top*        top;
    VerilatedContext* context;
    uint64_t        now = 0;

    RowSchedule     schedule;
    std::unique_ptr<SensorSide>     left;
    std::unique_ptr<SensorSide>     right;
    std::unique_ptr<ReferenceClock> reference;
    std::unique_ptr<Host>           host;
    Actions                         actions;

    void step();
    void run_for(uint64_t duration);
    // false on time-out, which is logged as a failure
    bool run_until(const std::function<bool()>& done, uint64_t timeout, const std::string& what);

private:
    std::vector<Source*> sources_;
};

}  // namespace bench
