// =============================================================================
// tb_mac.cpp : mac_shell unit testbench
// =============================================================================
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "Vmac_shell.h"
#include "verilated.h"

using Bytes = std::vector<uint8_t>;

// =============================================================================
// Packet building and checking
// =============================================================================

static uint32_t crc32(const uint8_t* data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; bit++) crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0);
    }
    return ~crc;
}

static void put16(Bytes& b, uint32_t v) { b.push_back(v >> 8); b.push_back(v); }
static void put32(Bytes& b, uint32_t v) { put16(b, v >> 16); put16(b, v); }
static void put48(Bytes& b, uint64_t v) { put16(b, uint32_t(v >> 32)); put32(b, uint32_t(v)); }
static uint32_t get16(const Bytes& b, size_t i) { return (b[i] << 8) | b[i + 1]; }
static uint32_t get32(const Bytes& b, size_t i) { return (get16(b, i) << 16) | get16(b, i + 2); }
static uint64_t get48(const Bytes& b, size_t i) { return (uint64_t(get16(b, i)) << 32) | get32(b, i + 2); }

static uint16_t ip_checksum(const Bytes& b, size_t start) {
    uint32_t sum = 0;
    for (size_t i = start; i < start + 20; i += 2) sum += get16(b, i);
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(~sum);
}

// Ethernet frame with padding and FCS, without preamble
static Bytes ethernet(uint64_t destination, uint64_t source, uint16_t type, const Bytes& payload,
                      bool bad_fcs = false) {
    Bytes frame;
    put48(frame, destination);
    put48(frame, source);
    put16(frame, type);
    frame.insert(frame.end(), payload.begin(), payload.end());
    while (frame.size() < 60) frame.push_back(0);
    uint32_t fcs = crc32(frame.data(), frame.size());
    if (bad_fcs) fcs ^= 0x00010000;
    for (int i = 0; i < 4; i++) frame.push_back(fcs >> (8 * i));
    return frame;
}

struct IpOptions {
    uint8_t version_length = 0x45;
    uint16_t flags = 0x4000;
    uint8_t protocol = 17;
    bool bad_checksum = false;
    uint16_t total_length = 0;
};

static Bytes udp_ip(uint32_t source_ip, uint32_t destination_ip, uint16_t source_port,
                    uint16_t destination_port, const Bytes& data, const IpOptions& options = {}) {
    Bytes packet;
    size_t header = (options.version_length & 0xF) * 4;
    packet.push_back(options.version_length);
    packet.push_back(0);
    put16(packet, options.total_length ? options.total_length : uint32_t(header + 8 + data.size()));
    put16(packet, 0x1234);
    put16(packet, options.flags);
    packet.push_back(64);
    packet.push_back(options.protocol);
    put16(packet, 0);
    put32(packet, source_ip);
    put32(packet, destination_ip);
    while (packet.size() < header) packet.push_back(0);
    uint32_t sum = 0;
    for (size_t i = 0; i < header; i += 2) sum += get16(packet, i);
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    uint16_t checksum = uint16_t(~sum) ^ (options.bad_checksum ? 1 : 0);
    packet[10] = checksum >> 8;
    packet[11] = checksum;
    put16(packet, source_port);
    put16(packet, destination_port);
    put16(packet, uint32_t(8 + data.size()));
    put16(packet, 0);
    packet.insert(packet.end(), data.begin(), data.end());
    return packet;
}

struct Command {
    uint16_t magic = 0xBD5C;
    uint8_t op = 1;
    uint8_t status = 0;
    uint32_t session = 1;
    uint32_t sequence = 1;
    uint32_t address = 0;
    uint32_t data = 0;
};

static Bytes command_bytes(const Command& c) {
    Bytes b;
    put16(b, c.magic);
    b.push_back(c.op);
    b.push_back(c.status);
    put32(b, c.session);
    put32(b, c.sequence);
    put32(b, c.address);
    put32(b, c.data);
    return b;
}

// transmitted frame as decoded from the pads
struct Frame {
    Bytes bytes;          // destination MAC to end of FCS
    bool preamble_ok;
    bool fcs_ok;
    uint64_t start_cycle;
    uint64_t gap_before;  // idle sys cycles before the preamble
};

// =============================================================================
// Bench
// =============================================================================

static const uint64_t FPGA_MAC = 0x024244454400ull;
static const uint32_t FPGA_IP = 0xC0A80164;
static const uint64_t HOST_MAC = 0x020000000099ull;
static const uint32_t HOST_IP = 0xC0A80101;
static const uint16_t HOST_PORT = 40000;

struct ClockState {
    uint64_t half;
    uint64_t next;
    bool running = true;
};

class Bench {
public:
    Vmac_shell* dut;
    uint64_t now = 0;
    uint64_t sys_cycles = 0;

    ClockState sys{4000, 4000};
    ClockState stripe{5556, 5000};
    ClockState left{5000, 3000};
    ClockState right{4995, 3500};
    uint64_t rgmii_quarter = 2000;  // PHY clock of 8004 ps
    uint64_t rgmii_next = 1000;
    int rgmii_phase = 0;

    // receive stream into the FPGA: {valid, byte}
    std::deque<std::pair<bool, uint8_t>> rx_queue;
    std::pair<bool, uint8_t> rx_current{false, 0};

    // transmit capture
    bool tx_low_enable = false;
    uint8_t tx_low = 0;
    Bytes tx_raw;
    bool tx_in_frame = false;
    uint64_t tx_idle = 1000;
    uint64_t tx_frame_start = 0;
    uint64_t tx_frame_gap = 0;
    std::vector<Frame> frames;

    // variant and flash windows
    std::map<uint32_t, uint32_t> variant_memory;
    std::map<uint32_t, uint32_t> flash_memory;
    std::vector<std::pair<uint32_t, uint32_t>> variant_writes;

    // data packet source
    std::deque<std::pair<uint8_t, bool>> packet_queue;
    uint64_t packet_bytes_sent = 0;
    uint64_t packet_stalls = 0;

    // stripe and receiver observations
    std::vector<std::pair<uint32_t, uint32_t>> offset_writes;
    std::vector<std::pair<uint32_t, uint32_t>> hot_pixel_writes;

    Bench() {
        dut = new Vmac_shell;
        dut->sys_reset = 1;
        dut->rgmii_rx_reset = 1;
        dut->stripe_reset = 1;
        dut->rx_left_reset = 1;
        dut->rx_right_reset = 1;
        dut->left_clock_present = 1;
        dut->right_clock_present = 1;
        dut->eval();
        run_ns(200);
        dut->sys_reset = 0;
        dut->rgmii_rx_reset = 0;
        dut->stripe_reset = 0;
        dut->rx_left_reset = 0;
        dut->rx_right_reset = 0;
        run_ns(2000);
    }
    ~Bench() { dut->final(); delete dut; }

    // one event of the earliest clock
    void step() {
        uint64_t t = rgmii_next;
        if (sys.running) t = std::min(t, sys.next);
        if (stripe.running) t = std::min(t, stripe.next);
        if (left.running) t = std::min(t, left.next);
        if (right.running) t = std::min(t, right.next);
        now = t;

        if (sys.running && sys.next == t) sys_edge();
        if (stripe.running && stripe.next == t) {
            dut->stripe_clk = !dut->stripe_clk;
            dut->eval();
            if (dut->stripe_clk) stripe_posedge();
            stripe.next += stripe.half;
        }
        if (left.running && left.next == t) {
            dut->rx_left_clk = !dut->rx_left_clk;
            dut->eval();
            left.next += left.half;
        }
        if (right.running && right.next == t) {
            dut->rx_right_clk = !dut->rx_right_clk;
            dut->eval();
            right.next += right.half;
        }
        if (rgmii_next == t) rgmii_event();
    }

    void sys_edge() {
        bool rising = !dut->sys_clk;
        if (rising) {
            if (dut->packet_valid && dut->packet_ready) {
                if (packet_queue.empty()) {
                    std::printf("  bench error: transfer with no byte offered\n");
                    std::exit(2);
                }
                packet_queue.pop_front();
                packet_bytes_sent++;
            } else if (dut->packet_valid) {
                packet_stalls++;
            }
            dut->sys_clk = 1;
            dut->eval();
            sys_cycles++;
            tx_low_enable = dut->rgmii_tx_ctl;
            tx_low = dut->rgmii_txd;
            windows();
            drive_packet();
            dut->eval();
        } else {
            dut->sys_clk = 0;
            dut->eval();
            capture_tx(tx_low_enable, uint8_t(tx_low | (dut->rgmii_txd << 4)));
        }
        sys.next += sys.half;
    }

    void windows() {
        if (dut->variant_register_write) {
            variant_memory[dut->variant_register_address] = dut->variant_register_write_data;
            variant_writes.push_back({dut->variant_register_address, dut->variant_register_write_data});
        }
        if (dut->variant_register_read)
            dut->variant_register_read_data = variant_memory[dut->variant_register_address];
        if (dut->flash_register_write)
            flash_memory[dut->flash_register_address] = dut->flash_register_write_data;
        if (dut->flash_register_read)
            dut->flash_register_read_data = flash_memory[dut->flash_register_address];
    }

    void drive_packet() {
        if (packet_queue.empty()) {
            dut->packet_valid = 0;
            return;
        }
        dut->packet_valid = 1;
        dut->packet_data = packet_queue.front().first;
        dut->packet_last = packet_queue.front().second;
    }

    uint64_t stripe_cycles = 0;

    void stripe_posedge() {
        stripe_cycles++;
        if (dut->offset_write) offset_writes.push_back({dut->offset_column, dut->offset_value});
        if (dut->hot_pixel_write) hot_pixel_writes.push_back({dut->hot_pixel_address, dut->hot_pixel_data});
    }

    // PHY side: data centred on both clock edges
    void rgmii_event() {
        switch (rgmii_phase) {
        case 0:
            if (!rx_queue.empty()) {
                rx_current = rx_queue.front();
                rx_queue.pop_front();
            } else {
                rx_current = {false, 0};
            }
            dut->rgmii_rxd = rx_current.second & 0xF;
            dut->rgmii_rx_ctl = rx_current.first;
            break;
        case 1: dut->rgmii_rx_clk = 1; break;
        case 2:
            dut->rgmii_rxd = rx_current.second >> 4;
            dut->rgmii_rx_ctl = rx_current.first;
            break;
        case 3: dut->rgmii_rx_clk = 0; break;
        }
        dut->eval();
        rgmii_phase = (rgmii_phase + 1) % 4;
        rgmii_next += rgmii_quarter + (rgmii_phase == 0 ? 4 : 0);
    }

    void capture_tx(bool enable, uint8_t value) {
        if (enable) {
            if (!tx_in_frame) {
                tx_in_frame = true;
                tx_raw.clear();
                tx_frame_start = sys_cycles;
                tx_frame_gap = tx_idle;
            }
            tx_raw.push_back(value);
            tx_idle = 0;
        } else {
            if (tx_in_frame) finish_frame();
            tx_in_frame = false;
            tx_idle++;
        }
    }

    void finish_frame() {
        Frame f;
        f.start_cycle = tx_frame_start;
        f.gap_before = tx_frame_gap;
        f.preamble_ok = tx_raw.size() > 8;
        for (size_t i = 0; i < 7 && i < tx_raw.size(); i++) f.preamble_ok &= tx_raw[i] == 0x55;
        if (tx_raw.size() > 8) f.preamble_ok &= tx_raw[7] == 0xD5;
        if (tx_raw.size() > 8) f.bytes.assign(tx_raw.begin() + 8, tx_raw.end());
        f.fcs_ok = f.bytes.size() >= 64 && crc32(f.bytes.data(), f.bytes.size() - 4) ==
                   uint32_t(f.bytes[f.bytes.size() - 4] | (f.bytes[f.bytes.size() - 3] << 8) |
                            (f.bytes[f.bytes.size() - 2] << 16) | (uint32_t(f.bytes[f.bytes.size() - 1]) << 24));
        frames.push_back(f);
    }

    void run_ns(uint64_t ns) {
        uint64_t end = now + ns * 1000;
        while (now < end) step();
    }

    bool run_until(const std::function<bool()>& done, uint64_t timeout_ns) {
        uint64_t end = now + timeout_ns * 1000;
        while (now < end) {
            step();
            if (done()) return true;
        }
        return false;
    }

    void sys_cycles_run(uint64_t n) {
        uint64_t end = sys_cycles + n;
        while (sys_cycles < end) step();
    }

    // frame into the FPGA with preamble and a minimum gap
    void send(const Bytes& frame) {
        for (int i = 0; i < 7; i++) rx_queue.push_back({true, 0x55});
        rx_queue.push_back({true, 0xD5});
        for (uint8_t b : frame) rx_queue.push_back({true, b});
        for (int i = 0; i < 12; i++) rx_queue.push_back({false, 0});
    }

    void send_command(const Command& c, uint16_t source_port = HOST_PORT, bool bad_fcs = false,
                      const IpOptions& options = {}, uint32_t ip = FPGA_IP, size_t length = 20) {
        Bytes data = command_bytes(c);
        data.resize(length, 0);
        send(ethernet(FPGA_MAC, HOST_MAC, 0x0800, udp_ip(HOST_IP, ip, source_port, 50000, data, options),
                      bad_fcs));
    }

    void queue_packet(const Bytes& payload) {
        for (size_t i = 0; i < payload.size(); i++) packet_queue.push_back({payload[i], i + 1 == payload.size()});
    }
};

// =============================================================================
// Frame checks
// =============================================================================

struct Reply {
    bool ok = false;
    std::string problem;
    uint64_t destination_mac = 0;
    uint32_t destination_ip = 0;
    uint16_t destination_port = 0;
    uint16_t magic = 0;
    uint8_t op = 0;
    uint8_t status = 0;
    uint32_t session = 0;
    uint32_t sequence = 0;
    uint32_t address = 0;
    uint32_t data = 0;
};

// common framing: preamble, FCS, length, gap, IPv4 and UDP header
static std::string check_udp_frame(const Frame& f, uint16_t source_port) {
    const Bytes& b = f.bytes;
    if (!f.preamble_ok) return "bad preamble";
    if (!f.fcs_ok) return "bad FCS or short frame";
    if (f.gap_before < 12) return "inter-frame gap " + std::to_string(f.gap_before);
    if (get48(b, 6) != FPGA_MAC) return "source MAC";
    if (get16(b, 12) != 0x0800) return "ethertype";
    if (b[14] != 0x45) return "version and header length";
    if (ip_checksum(b, 14) != 0) return "IPv4 header checksum";
    if (get16(b, 20) != 0x4000) return "flags";
    if (b[23] != 17) return "protocol";
    if (get32(b, 26) != FPGA_IP) return "source IP";
    if (get16(b, 34) != source_port) return "source port";
    uint32_t ip_length = get16(b, 16);
    if (get16(b, 38) + 20 != ip_length) return "UDP length";
    if (get16(b, 40) != 0) return "UDP checksum";
    if (14 + ip_length + 4 > b.size()) return "frame shorter than the IP length";
    return "";
}

static Reply decode_reply(const Frame& f) {
    Reply r;
    r.problem = check_udp_frame(f, 50000);
    if (!r.problem.empty()) return r;
    const Bytes& b = f.bytes;
    if (get16(b, 38) != 28) {
        r.problem = "reply length";
        return r;
    }
    r.destination_mac = get48(b, 0);
    r.destination_ip = get32(b, 30);
    r.destination_port = get16(b, 36);
    r.magic = get16(b, 42);
    r.op = b[44];
    r.status = b[45];
    r.session = get32(b, 46);
    r.sequence = get32(b, 50);
    r.address = get32(b, 54);
    r.data = get32(b, 58);
    r.ok = true;
    return r;
}

// =============================================================================
// Tests
// =============================================================================

struct Result {
    int passed = 0;
    int failed = 0;
};

#define EXPECT(condition, message)                                      \
    do {                                                                \
        if (!(condition)) {                                             \
            std::printf("  check failed: %s (line %d)\n", message, __LINE__); \
            ok = false;                                                 \
        }                                                               \
    } while (0)

static uint32_t session_counter = 0x5E550000;

// one command and its reply
static Reply transact(Bench& bench, Command c, uint16_t port = HOST_PORT) {
    size_t before = bench.frames.size();
    bench.send_command(c, port);
    bool seen = bench.run_until([&] { return bench.frames.size() > before; }, 60000);
    Reply r;
    if (!seen) {
        r.problem = "no reply";
        return r;
    }
    return decode_reply(bench.frames[before]);
}

struct Host {
    Bench& bench;
    uint32_t session;
    uint32_t sequence = 0;
    explicit Host(Bench& b) : bench(b), session(++session_counter) {}
    Reply read(uint32_t address) {
        Command c;
        c.op = 1;
        c.session = session;
        c.sequence = ++sequence;
        c.address = address;
        return transact(bench, c);
    }
    Reply write(uint32_t address, uint32_t data) {
        Command c;
        c.op = 2;
        c.session = session;
        c.sequence = ++sequence;
        c.address = address;
        c.data = data;
        return transact(bench, c);
    }
};

static bool test_arp(Bench& bench) {
    bool ok = true;
    auto arp = [&](uint32_t target_ip) {
        Bytes a;
        put16(a, 1); put16(a, 0x0800); a.push_back(6); a.push_back(4); put16(a, 1);
        put48(a, HOST_MAC + 0x200); put32(a, HOST_IP); put48(a, 0); put32(a, target_ip);
        bench.send(ethernet(0xFFFFFFFFFFFFull, HOST_MAC + 0x100, 0x0806, a));
    };
    size_t before = bench.frames.size();
    arp(FPGA_IP + 1);
    arp(FPGA_IP);
    bool seen = bench.run_until([&] { return bench.frames.size() > before; }, 20000);
    bench.run_ns(5000);
    EXPECT(seen, "ARP reply sent");
    EXPECT(bench.frames.size() == before + 1, "one reply, none for another IP");
    if (!seen) return false;
    const Frame& f = bench.frames[before];
    const Bytes& b = f.bytes;
    EXPECT(f.preamble_ok && f.fcs_ok, "framing and FCS");
    EXPECT(b.size() == 64, "padded to 64 bytes");
    EXPECT(get48(b, 0) == HOST_MAC + 0x200 && get48(b, 6) == FPGA_MAC, "Ethernet addresses");
    EXPECT(get16(b, 12) == 0x0806 && get16(b, 14) == 1 && get16(b, 16) == 0x0800, "ARP header");
    EXPECT(b[18] == 6 && b[19] == 4 && get16(b, 20) == 2, "ARP reply operation");
    EXPECT(get48(b, 22) == FPGA_MAC && get32(b, 28) == FPGA_IP, "sender fields");
    EXPECT(get48(b, 32) == HOST_MAC + 0x200 && get32(b, 38) == HOST_IP, "target fields");
    return ok;
}

static bool test_register_read_write(Bench& bench) {
    bool ok = true;
    Host host(bench);
    Reply r = host.read(0x0000);
    EXPECT(r.ok, r.problem.c_str());
    EXPECT(r.magic == 0xBD5C && r.op == 0x81 && r.status == 0, "read reply header");
    EXPECT(r.data == 0x42444544, "ID value");
    EXPECT(r.destination_mac == HOST_MAC && r.destination_ip == HOST_IP && r.destination_port == HOST_PORT,
           "reply goes to the command's source");
    EXPECT(r.session == host.session && r.sequence == host.sequence && r.address == 0, "echoed fields");
    r = host.write(0x000C, 0xCAFEF00D);
    EXPECT(r.ok && r.op == 0x82 && r.status == 0 && r.data == 0xCAFEF00D, "write reply");
    r = host.read(0x000C);
    EXPECT(r.ok && r.data == 0xCAFEF00D, "scratch read back");
    r = host.write(0x0000, 1);
    EXPECT(r.ok && r.status == 1, "write to a read-only register is refused");
    r = host.read(0x0FF0);
    EXPECT(r.ok && r.status == 1 && r.data == 0, "unlisted address");
    r = host.read(0x000E);
    EXPECT(r.ok && r.status == 1, "unaligned address");
    r = host.read(0x0010040);
    EXPECT(r.ok && r.status == 1, "address above the map");
    r = host.write(0x0040, 0xFFFF0123);
    EXPECT(r.ok && r.status == 0, "threshold write");
    r = host.read(0x0040);
    EXPECT(r.ok && r.data == 0x123, "threshold keeps bits 11:0");
    r = host.write(0x0404, 0x1234);
    EXPECT(r.ok && r.status == 0, "variant window write");
    EXPECT(!bench.variant_writes.empty() && bench.variant_writes.back().first == 1 &&
               bench.variant_writes.back().second == 0x1234, "variant port saw word 1");
    r = host.read(0x0404);
    EXPECT(r.ok && r.data == 0x1234, "variant window read");
    bench.dut->variant_status = 0x0001ABCD;
    r = host.read(0x0008);
    EXPECT(r.ok && r.data == 1, "VARIANT from variant_status[31:16]");
    r = host.read(0x0014);
    EXPECT(r.ok && (r.data >> 16) == 0xABCD, "STATUS[31:16] from variant_status[15:0]");
    bench.dut->variant_status = 0;
    return ok;
}

static bool test_new_session_reuses_sequence(Bench& bench) {
    bool ok = true;
    Command c;
    c.op = 2;
    c.session = 0x1111;
    c.sequence = 1;
    c.address = 0x000C;
    c.data = 0xA1;
    Reply r = transact(bench, c);
    EXPECT(r.ok && r.status == 0 && r.data == 0xA1, "first session write");
    c.session = 0x2222;
    c.data = 0xB2;
    r = transact(bench, c);
    EXPECT(r.ok && r.status == 0 && r.data == 0xB2, "new session, same sequence, executed");
    Host host(bench);
    r = host.read(0x000C);
    EXPECT(r.ok && r.data == 0xB2, "second write applied");
    return ok;
}

static bool test_repeated_command(Bench& bench) {
    bool ok = true;
    Host host(bench);
    Reply r = host.write(0x0100, 300);
    EXPECT(r.ok && r.status == 0, "offset address");
    bench.run_ns(2000);
    size_t writes = bench.offset_writes.size();
    Command c;
    c.op = 2;
    c.session = host.session;
    c.sequence = ++host.sequence;
    c.address = 0x0104;
    c.data = 77;
    r = transact(bench, c);
    EXPECT(r.ok && r.status == 0 && r.data == 77, "offset write");
    Reply again = transact(bench, c);
    EXPECT(again.ok && again.status == 0 && again.data == 77 && again.sequence == c.sequence, "repeat answered");
    // second command with the same sequence number and other content
    Command other = c;
    other.address = 0x000C;
    other.data = 0xDEAD;
    Reply stale = transact(bench, other);
    EXPECT(stale.ok && stale.address == 0x0104 && stale.data == 77, "stored reply returned");
    bench.run_ns(2000);
    EXPECT(bench.offset_writes.size() == writes + 1, "offset table written exactly once");
    if (bench.offset_writes.size() > writes)
        EXPECT(bench.offset_writes[writes].first == 300 && bench.offset_writes[writes].second == 77,
               "offset column and value");
    r = host.read(0x0108);
    EXPECT(r.ok && r.data == 2, "OFFSET_STATUS done");
    r = host.read(0x000C);
    EXPECT(r.ok && r.data != 0xDEAD, "second command not executed");

    // a malformed command is answered and not stored
    Command bad = c;
    bad.magic = 0x1234;
    bad.sequence = 900;
    r = transact(bench, bad);
    EXPECT(r.ok && r.status == 3 && r.magic == 0xBD5C && r.op == 0x82, "bad magic answered with status 3");
    bad.magic = 0xBD5C;
    bad.op = 7;
    r = transact(bench, bad);
    EXPECT(r.ok && r.status == 3 && r.op == 0x87, "bad op answered with status 3");
    size_t before = bench.frames.size();
    bench.send_command(c, HOST_PORT, false, {}, FPGA_IP, 24);
    bench.run_until([&] { return bench.frames.size() > before; }, 60000);
    r = bench.frames.size() > before ? decode_reply(bench.frames[before]) : Reply{};
    EXPECT(r.ok && r.status == 3, "24-byte command answered with status 3");
    c.sequence = host.sequence + 1;
    host.sequence = c.sequence;
    c.address = 0x000C;
    c.op = 2;
    c.data = 0xF00D;
    r = transact(bench, c);
    EXPECT(r.ok && r.status == 0 && r.data == 0xF00D, "next command executed after bad ones");
    return ok;
}

static bool test_bad_fcs(Bench& bench) {
    bool ok = true;
    Host host(bench);
    Reply r = host.read(0x0240);
    uint32_t errors = r.data;
    EXPECT(r.ok, "error total read");
    Command c;
    c.session = host.session;
    c.sequence = ++host.sequence;
    c.address = 0x000C;
    c.op = 2;
    c.data = 0xBAD;
    size_t before = bench.frames.size();
    bench.send_command(c, HOST_PORT, true);
    bench.run_ns(20000);
    EXPECT(bench.frames.size() == before, "no reply to a bad FCS");

    IpOptions fragment;
    fragment.flags = 0x2000;
    bench.send_command(c, HOST_PORT, false, fragment);
    IpOptions options;
    options.version_length = 0x46;
    bench.send_command(c, HOST_PORT, false, options);
    IpOptions checksum;
    checksum.bad_checksum = true;
    bench.send_command(c, HOST_PORT, false, checksum);
    bench.send_command(c, HOST_PORT, false, {}, FPGA_IP + 1);
    IpOptions truncated;
    truncated.total_length = 200;
    bench.send_command(c, HOST_PORT, false, truncated);
    bench.send_command(c, 1234 /* wrong port is a source port */, false);

    // a runt of 63 bytes and a giant of 1523 bytes, both with a good FCS
    auto raw = [&](size_t length) {
        Bytes frame = ethernet(FPGA_MAC, HOST_MAC, 0x0800,
                               udp_ip(HOST_IP, FPGA_IP, HOST_PORT, 50000, command_bytes(c)));
        frame.resize(length - 4, 0);
        uint32_t fcs = crc32(frame.data(), frame.size());
        for (int i = 0; i < 4; i++) frame.push_back(fcs >> (8 * i));
        bench.send(frame);
    };
    raw(63);
    raw(1523);
    bench.run_ns(60000);
    // the last one has a wrong source port only, so it is answered
    EXPECT(bench.frames.size() == before + 1, "fragment, options, checksum, other IP and truncated frame dropped");
    r = host.read(0x000C);
    EXPECT(r.ok && r.data == 0xBAD, "scratch written only by the good frame");
    r = host.read(0x0240);
    EXPECT(r.ok && r.data == errors + 3, "bad FCS, runt and giant counted as receive errors");
    return ok;
}

static bool test_back_to_back(Bench& bench) {
    bool ok = true;
    uint32_t session = ++session_counter;
    size_t before = bench.frames.size();
    const int count = 12;
    for (int i = 0; i < count; i++) {
        Command c;
        c.op = 2;
        c.session = session;
        c.sequence = i + 1;
        c.address = 0x000C;
        c.data = 0x100 + i;
        bench.send_command(c);
    }
    bench.run_until([&] { return bench.frames.size() >= before + count; }, 200000);
    EXPECT(bench.frames.size() == before + count, "every command answered");
    for (size_t i = before; i < bench.frames.size(); i++) {
        Reply r = decode_reply(bench.frames[i]);
        EXPECT(r.ok && r.sequence == i - before + 1 && r.data == 0x100 + (i - before), "replies in order");
    }
    Host host(bench);
    Reply r = host.read(0x000C);
    EXPECT(r.ok && r.data == 0x100 + count - 1, "last write stands");
    return ok;
}

static bool test_write_during_stripe_reset(Bench& bench) {
    bool ok = true;
    Host host(bench);
    Reply r = host.write(0x0100, 5);
    bench.dut->stripe_reset = 1;
    bench.run_ns(500);
    size_t writes = bench.offset_writes.size();
    r = host.write(0x0104, 99);
    EXPECT(r.ok && r.status == 2, "offset write in reset gets status 2");
    r = host.write(0x0040, 0x321);
    EXPECT(r.ok && r.status == 0, "threshold write in reset kept in the shadow");
    r = host.read(0x0014);
    EXPECT(r.ok && (r.data & 0x10), "STATUS shows the stripe domain in reset");
    bench.run_ns(2000);
    // release at a stripe edge and check the first cycles after
    bench.run_until([&] { return bench.dut->stripe_clk == 1; }, 100);
    bench.dut->stripe_reset = 0;
    uint64_t released = bench.stripe_cycles;
    bench.run_until([&] { return bench.dut->threshold == 0x321; }, 1000);
    uint64_t reload = bench.stripe_cycles - released;
    std::printf("  threshold copied %llu stripe cycles after reset\n", (unsigned long long)reload);
    EXPECT(bench.dut->threshold == 0x321, "threshold copied when the domain left reset");
    EXPECT(reload <= 12, "copy within 12 destination cycles of the reset end");
    bench.run_ns(1000);
    EXPECT(bench.offset_writes.size() == writes, "refused write never applied late");
    r = host.write(0x0104, 98);
    EXPECT(r.ok && r.status == 0, "offset write after reset");
    bench.run_ns(1000);
    EXPECT(bench.offset_writes.size() == writes + 1 && bench.offset_writes.back().second == 98,
           "offset write after reset applied");
    return ok;
}

static bool test_offset_time_out(Bench& bench) {
    bool ok = true;
    Host host(bench);
    size_t writes = bench.offset_writes.size();
    bench.stripe.running = false;
    Reply r = host.write(0x0104, 11);
    EXPECT(r.ok && r.status == 0, "write started");
    bench.run_ns(40000);
    r = host.read(0x0108);
    EXPECT(r.ok && r.data == 3, "OFFSET_STATUS cancelled after the time-out");
    r = host.write(0x0104, 12);
    EXPECT(r.ok && r.status == 2, "write refused while the old one is outstanding");
    // the stopped domain is reset before its clock returns
    bench.dut->stripe_reset = 1;
    bench.run_ns(100);
    bench.stripe.running = true;
    bench.stripe.next = bench.now + 1000;
    bench.run_ns(500);
    bench.dut->stripe_reset = 0;
    bench.run_ns(1000);
    EXPECT(bench.offset_writes.size() == writes, "timed-out write never applied");
    r = host.write(0x0104, 13);
    EXPECT(r.ok && r.status == 0, "channel free again");
    bench.run_ns(1000);
    EXPECT(bench.offset_writes.size() == writes + 1 && bench.offset_writes.back().second == 13, "new write applied");
    r = host.read(0x0108);
    EXPECT(r.ok && r.data == 2, "OFFSET_STATUS done");
    r = host.write(0x0110, 0x5FF);
    r = host.write(0x0114, 0x2ABCD);
    bench.run_ns(1000);
    EXPECT(!bench.hot_pixel_writes.empty() && bench.hot_pixel_writes.back().first == 0x5FF &&
               bench.hot_pixel_writes.back().second == 0x2ABCD, "hot-pixel table write");
    r = host.read(0x0118);
    EXPECT(r.ok && r.data == 2, "HOT_PIXEL_STATUS done");
    return ok;
}

static bool test_receiver_setting_reload(Bench& bench) {
    bool ok = true;
    Host host(bench);
    Reply r = host.write(0x0080 + 4 * 3, 0x2A);
    r = host.write(0x0080 + 4 * 12, 0x15);
    r = host.write(0x00C0, 0x8001);
    bench.run_ns(1000);
    EXPECT(((bench.dut->left_lane_delay >> 21) & 0x7F) == 0x2A, "left lane 3 delay");
    EXPECT(((bench.dut->right_lane_delay >> 28) & 0x7F) == 0x15, "right lane 4 delay");
    EXPECT(bench.dut->left_lane_invert == 0x01 && bench.dut->right_lane_invert == 0x80, "lane inversion");
    // clock lost: domain held in reset, clock stopped, write meanwhile
    bench.dut->rx_left_reset = 1;
    bench.run_ns(100);
    bench.left.running = false;
    r = host.write(0x0080 + 4 * 5, 0x33);
    EXPECT(r.ok && r.status == 0, "write during the outage kept in the shadow");
    r = host.read(0x0014);
    EXPECT(r.ok && (r.data & 0x20), "STATUS shows the left receiver in reset");
    bench.left.running = true;
    bench.left.next = bench.now + 1000;
    bench.run_ns(300);
    bench.run_until([&] { return bench.dut->rx_left_clk == 1; }, 100);
    bench.dut->rx_left_reset = 0;
    bench.run_ns(1000);
    EXPECT(((bench.dut->left_lane_delay >> 21) & 0x7F) == 0x2A, "lane 3 delay restored");
    EXPECT(((bench.dut->left_lane_delay >> 35) & 0x7F) == 0x33, "lane 5 delay from the outage");
    EXPECT(bench.dut->left_lane_invert == 0x01, "inversion restored");

    // a second outage with no write: only the reload on reset exit restores it
    bench.run_until([&] { return bench.dut->rx_left_clk == 1; }, 100);
    bench.dut->rx_left_reset = 1;
    bench.run_ns(200);
    EXPECT(bench.dut->left_lane_delay == 0, "copy cleared while the domain is in reset");
    bench.run_until([&] { return bench.dut->rx_left_clk == 1; }, 100);
    bench.dut->rx_left_reset = 0;
    bench.run_ns(1000);
    EXPECT(((bench.dut->left_lane_delay >> 21) & 0x7F) == 0x2A &&
               ((bench.dut->left_lane_delay >> 35) & 0x7F) == 0x33 && bench.dut->left_lane_invert == 0x01,
           "settings reloaded after a reset with no write");
    return ok;
}

// The receiver clears trained on its own clock, which has stopped, so the sys
// copy must follow the domain reset alone.
static bool test_status_with_clock_stopped(Bench& bench) {
    bool ok = true;
    Host host(bench);
    bench.dut->left_trained = 1;
    bench.dut->left_lane_locked = 0xFF;
    bench.dut->right_trained = 1;
    bench.dut->right_lane_locked = 0xFF;
    bench.run_ns(200);
    Reply r = host.read(0x0014);
    EXPECT(r.ok && (r.data & 0x3F) == 0x0F, "both sides trained, both clocks present");
    r = host.read(0x001C);
    EXPECT(r.ok && (r.data & 0xFFFF) == 0xFFFF, "every lane locked");

    // clock stopped with the receiver outputs frozen high
    bench.left.running = false;
    bench.dut->left_clock_present = 0;
    bench.dut->rx_left_reset = 1;
    bench.run_ns(500);
    r = host.read(0x0014);
    EXPECT(r.ok && (r.data & 0x25) == 0x20, "left side not trained while its clock is stopped");
    EXPECT(r.ok && (r.data & 0x02) == 0x02, "right side still trained");
    r = host.read(0x001C);
    EXPECT(r.ok && (r.data & 0xFFFF) == 0xFF00, "left lanes not locked while its clock is stopped");

    // clock back, receiver trained again
    bench.left.running = true;
    bench.left.next = bench.now + 1000;
    bench.dut->left_clock_present = 1;
    bench.dut->left_trained = 0;
    bench.dut->left_lane_locked = 0;
    bench.run_ns(300);
    bench.run_until([&] { return bench.dut->rx_left_clk == 1; }, 100);
    bench.dut->rx_left_reset = 0;
    bench.run_ns(200);
    bench.dut->left_trained = 1;
    bench.dut->left_lane_locked = 0xFF;
    bench.run_ns(200);
    r = host.read(0x0014);
    EXPECT(r.ok && (r.data & 0x3F) == 0x0F, "left side trained again after the reset");
    r = host.read(0x001C);
    EXPECT(r.ok && (r.data & 0xFFFF) == 0xFFFF, "left lanes locked again");
    return ok;
}

static Bytes data_packet(uint8_t type, uint32_t sequence, const std::vector<uint64_t>& words) {
    Bytes p;
    put16(p, 0xBD5D);
    p.push_back(type);
    p.push_back(0);
    put32(p, sequence);
    put32(p, 0);
    put32(p, 0);
    for (uint64_t w : words) { put32(p, uint32_t(w >> 32)); put32(p, uint32_t(w)); }
    return p;
}

static uint64_t marker_word(int index, uint64_t payload, uint32_t frame) {
    return (uint64_t(index) << 60) | (((payload >> 16) & 0xFFFFF) << 40) | (uint64_t(frame & 0xFFF) << 16) |
           (payload & 0xFFFF);
}

static bool check_data_frame(const Frame& f, const Bytes& payload, bool& ok) {
    std::string problem = check_udp_frame(f, 50001);
    EXPECT(problem.empty(), problem.c_str());
    if (!problem.empty()) return false;
    const Bytes& b = f.bytes;
    EXPECT(get48(b, 0) == HOST_MAC && get32(b, 30) == HOST_IP && get16(b, 36) == 45000, "data destination");
    EXPECT(get16(b, 38) == payload.size() + 8, "data UDP length");
    bool same = b.size() >= 42 + payload.size() && std::equal(payload.begin(), payload.end(), b.begin() + 42);
    EXPECT(same, "data payload intact");
    return same;
}

// data packets go to the host's address and port 45000
static void set_data_destination(Host& host) {
    host.write(0x002C, HOST_IP);
    host.write(0x0030, uint32_t(HOST_MAC));
    host.write(0x0034, uint32_t(HOST_MAC >> 32));
    host.write(0x0038, 45000);
}

static bool test_data_packets(Bench& bench) {
    bool ok = true;
    Host host(bench);
    set_data_destination(host);
    std::vector<Bytes> sent;
    for (int i = 0; i < 6; i++) {
        std::vector<uint64_t> words;
        size_t count = i == 0 ? 1 : 180;
        for (size_t w = 0; w < count; w++) words.push_back(0x0123456789ABCDEFull * (w + 3 * i + 1) | (1ull << 28));
        sent.push_back(data_packet(2, i, words));
        bench.queue_packet(sent.back());
    }
    size_t before = bench.frames.size();
    bench.run_until([&] { return bench.frames.size() >= before + sent.size(); }, 200000);
    EXPECT(bench.frames.size() == before + sent.size(), "every packet sent");
    for (size_t i = 0; i < sent.size() && before + i < bench.frames.size(); i++)
        check_data_frame(bench.frames[before + i], sent[i], ok);
    if (bench.frames.size() >= before + sent.size()) {
        uint64_t span = bench.frames.back().start_cycle - bench.frames[before + 1].start_cycle;
        uint64_t wire = 0;
        for (size_t i = before + 1; i + 1 < bench.frames.size(); i++) wire += bench.frames[i].bytes.size() + 8;
        EXPECT(span <= wire + 13 * (sent.size() - 2), "back-to-back data frames at line rate");
    }
    return ok;
}

static bool test_arbitration(Bench& bench) {
    bool ok = true;
    Host host(bench);
    std::vector<Bytes> sent;
    for (int i = 0; i < 10; i++) {
        std::vector<uint64_t> words;
        for (size_t w = 0; w < 180; w++) words.push_back((uint64_t(i) << 48) | (w << 29) | (1ull << 28));
        sent.push_back(data_packet(2, 100 + i, words));
        bench.queue_packet(sent.back());
    }
    size_t before = bench.frames.size();
    bench.run_until([&] { return bench.frames.size() >= before + 2; }, 100000);
    Command c;
    c.op = 1;
    c.session = host.session;
    c.sequence = ++host.sequence;
    c.address = 0;
    uint64_t asked = bench.sys_cycles;
    bench.send_command(c);
    bench.run_until([&] { return bench.frames.size() >= before + sent.size() + 1; }, 400000);
    EXPECT(bench.frames.size() == before + sent.size() + 1, "all data and the reply sent");
    size_t data_index = 0;
    bool reply_seen = false;
    for (size_t i = before; i < bench.frames.size(); i++) {
        const Frame& f = bench.frames[i];
        if (f.bytes.size() > 36 && get16(f.bytes, 34) == 50000) {
            Reply r = decode_reply(f);
            EXPECT(r.ok && r.data == 0x42444544, "reply content");
            EXPECT(f.start_cycle - asked < 150 + 1600, "reply waited at most one data frame");
            reply_seen = true;
        } else if (data_index < sent.size()) {
            check_data_frame(f, sent[data_index++], ok);
        }
    }
    EXPECT(reply_seen && data_index == sent.size(), "frames not interleaved or lost");
    return ok;
}

// LOCAL_IP is written alternately to two addresses that differ in every byte
// while short data frames leave back to back. Each command goes to the current
// address as soon as the host has seen the previous reply, 0 to 1.5 us later.
static bool test_local_ip_write_during_data(Bench& bench) {
    bool ok = true;
    Host host(bench);
    set_data_destination(host);
    const uint32_t addresses[2] = {FPGA_IP, 0x0AFE5A3C};
    const int writes = 200;

    uint32_t seed = 0x2468ACE;
    uint32_t packet_number = 0;
    bool feeding = true;
    auto top_up = [&] {
        while (feeding && bench.packet_queue.size() < 600) {
            seed = seed * 1664525u + 1013904223u;
            std::vector<uint64_t> words(1 + (seed >> 24) % 24);
            for (size_t w = 0; w < words.size(); w++) words[w] = (uint64_t(packet_number) << 40) | (w << 29) | (1ull << 28);
            bench.queue_packet(data_packet(2, packet_number++, words));
        }
    };
    top_up();
    bench.run_ns(3000);

    size_t before = bench.frames.size();
    uint32_t current = FPGA_IP;
    int replies = 0;
    for (int i = 0; i < writes; i++) {
        uint32_t value = addresses[(i + 1) % 2];
        Command c;
        c.op = 2;
        c.session = host.session;
        c.sequence = ++host.sequence;
        c.address = 0x0028;
        c.data = value;
        size_t asked = bench.frames.size();
        bench.send_command(c, HOST_PORT, false, {}, current);
        size_t reply_index = 0;
        bool seen = bench.run_until([&] {
            top_up();
            for (size_t f = asked; f < bench.frames.size(); f++)
                if (bench.frames[f].bytes.size() > 36 && get16(bench.frames[f].bytes, 34) == 50000) {
                    reply_index = f;
                    return true;
                }
            return false;
        }, 60000);
        if (!seen) {
            EXPECT(false, "reply to a LOCAL_IP write");
            break;
        }
        const Bytes& b = bench.frames[reply_index].bytes;
        EXPECT(get32(b, 26) == value && get32(b, 58) == value && b[45] == 0,
               "reply to the write comes from the new address");
        current = value;
        replies++;
        seed = seed * 1664525u + 1013904223u;
        uint64_t turnaround = (seed >> 8) % 1500;
        bench.run_until([&] { top_up(); return false; }, turnaround);
    }
    feeding = false;
    bench.run_until([&] { return bench.packet_queue.empty(); }, 100000);
    bench.run_ns(20000);

    int checksum_errors = 0;
    int mixed = 0;
    int data_frames = 0;
    for (size_t i = before; i < bench.frames.size(); i++) {
        const Frame& f = bench.frames[i];
        const Bytes& b = f.bytes;
        if (!f.preamble_ok || !f.fcs_ok || b.size() < 64 || get16(b, 12) != 0x0800) {
            EXPECT(false, "framing and FCS");
            continue;
        }
        if (get16(b, 34) == 50001) data_frames++;
        if (ip_checksum(b, 14) != 0) checksum_errors++;
        uint32_t source = get32(b, 26);
        if (get48(b, 6) != FPGA_MAC || (source != addresses[0] && source != addresses[1])) mixed++;
    }
    std::printf("  %d writes answered, %d data frames, %d wrong header checksums, %d mixed addresses\n",
                replies, data_frames, checksum_errors, mixed);
    EXPECT(replies == writes, "every write answered");
    EXPECT(data_frames > writes, "data frames left between the writes");
    EXPECT(checksum_errors == 0, "every IPv4 header checksum right");
    EXPECT(mixed == 0, "every frame carries one whole set of addresses");
    Reply r = host.read(0x0028);
    EXPECT(r.ok && r.data == FPGA_IP, "LOCAL_IP back at its first value");
    return ok;
}

static bool test_loss_totals(Bench& bench) {
    bool ok = true;
    Host host(bench);
    std::vector<uint64_t> marker;
    uint32_t frame = 77;
    marker.push_back(marker_word(0, (uint64_t(frame) << 4) | 0b0101, frame));
    marker.push_back(marker_word(1, 0, frame));
    marker.push_back(marker_word(2, 0, frame));
    marker.push_back(marker_word(3, 12345, frame));
    marker.push_back(marker_word(4, (3ull << 20) | (4ull << 4), frame));
    marker.push_back(marker_word(5, (5ull << 20) | (6ull << 4), frame));
    marker.push_back(marker_word(6, (7ull << 20) | (8ull << 4), frame));
    marker.push_back(marker_word(7, (9ull << 20) | (10ull << 4), frame));
    marker.push_back(marker_word(8, (11ull << 20) | (12ull << 4), frame));
    for (int repeat = 0; repeat < 2; repeat++) bench.queue_packet(data_packet(3, repeat, marker));
    // a fraction packet whose words look like markers is not counted
    bench.queue_packet(data_packet(1, 0, {marker_word(0, 0xF, 0), marker_word(4, 0xFFFFFFFFFull, 0)}));
    bench.run_ns(20000);
    const uint32_t expected[16] = {2, 2, 0, 2, 0, 6, 8, 10, 12, 14, 16, 18, 20, 22, 24, 24690};
    for (int i = 0; i < 16; i++) {
        Reply r = host.read(0x0200 + 4 * i);
        char text[64];
        std::snprintf(text, sizeof text, "loss total %d is %u", i, r.data);
        EXPECT(r.ok && r.data == expected[i], text);
    }
    Reply r = host.write(0x0200, 0);
    EXPECT(r.ok && r.status == 1, "totals are read-only");
    return ok;
}

static bool test_sys_reset_first_cycle(Bench& bench) {
    bool ok = true;
    // reset in mid-transfer, packet offered in the first cycle after it
    std::vector<uint64_t> words(180, 0x1111111110000000ull);
    bench.queue_packet(data_packet(2, 1, words));
    bench.run_ns(400);
    bench.run_until([&] { return bench.dut->sys_clk == 1; }, 100);
    bench.dut->sys_reset = 1;
    bench.packet_queue.clear();
    bench.dut->packet_valid = 0;
    bench.dut->eval();
    bench.run_ns(100);
    Bytes fresh = data_packet(2, 2, std::vector<uint64_t>(4, 0x2222222220000000ull));
    bench.queue_packet(fresh);
    bench.run_until([&] { return bench.dut->sys_clk == 1; }, 100);
    bench.dut->sys_reset = 0;
    size_t before = bench.frames.size();
    bench.run_ns(500);
    EXPECT(bench.frames.size() <= before + 1, "nothing spurious after reset");
    bench.run_until([&] { return bench.frames.size() > before + (bench.frames.size() > before &&
                                   get16(bench.frames[before].bytes, 36) != 50002 ? 1 : 0); }, 50000);
    bool found = false;
    for (size_t i = before; i < bench.frames.size(); i++) {
        const Frame& f = bench.frames[i];
        if (f.bytes.size() == 42 + fresh.size() + 4 && std::equal(fresh.begin(), fresh.end(), f.bytes.begin() + 42)) {
            found = true;
            EXPECT(get16(f.bytes, 36) == 50002 && get48(f.bytes, 0) == 0xFFFFFFFFFFFFull,
                   "registers back at their reset values");
        }
    }
    EXPECT(found, "packet offered at reset release sent whole");
    if (!found)
        for (size_t i = before; i < bench.frames.size(); i++)
            std::printf("  frame %zu: %zu bytes, fcs %d, port %u\n", i, bench.frames[i].bytes.size(),
                        bench.frames[i].fcs_ok, get16(bench.frames[i].bytes, 36));
    Host host(bench);
    Reply r = host.read(0x0200);
    EXPECT(r.ok && r.data == 0, "totals cleared by the reset");
    r = host.read(0x0028);
    EXPECT(r.ok && r.data == FPGA_IP, "LOCAL_IP reset value");
    return ok;
}

static bool test_rgmii_reset_mid_frame(Bench& bench) {
    bool ok = true;
    Host host(bench);
    Command c;
    c.op = 2;
    c.session = host.session;
    c.sequence = ++host.sequence;
    c.address = 0x000C;
    c.data = 0x5151;
    size_t before = bench.frames.size();
    bench.send_command(c);
    bench.run_ns(300);
    bench.dut->rgmii_rx_reset = 1;
    bench.run_ns(100);
    bench.dut->rgmii_rx_reset = 0;
    bench.run_ns(20000);
    EXPECT(bench.frames.size() == before, "frame cut by the reset dropped");
    Reply r = host.read(0x000C);
    EXPECT(r.ok && r.data != 0x5151, "cut command not executed");
    return ok;
}

// Each domain is reset once while idle, with an ARP request whose preamble
// starts in the first PHY cycle after the release, and once while the parser
// is inside a request, which must be dropped while the next one is answered.
static bool test_arp_after_each_reset(Bench& bench) {
    bool ok = true;
    Bytes request;
    put16(request, 1); put16(request, 0x0800); request.push_back(6); request.push_back(4); put16(request, 1);
    put48(request, HOST_MAC); put32(request, HOST_IP); put48(request, 0); put32(request, FPGA_IP);
    Bytes frame = ethernet(0xFFFFFFFFFFFFull, HOST_MAC, 0x0806, request);

    for (int run = 0; run < 4; run++) {
        bool sys_domain = run < 2;
        bool mid_frame  = run % 2 == 1;
        bench.run_ns(2000);
        size_t before = bench.frames.size();
        if (mid_frame) {
            bench.send(frame);
            bench.run_ns(420);
        }
        bench.run_until([&] { return bench.dut->sys_clk == 1; }, 100);
        if (sys_domain) bench.dut->sys_reset = 1;
        else            bench.dut->rgmii_rx_reset = 1;
        bench.run_ns(200);
        bench.run_until([&] { return bench.rgmii_phase == 0; }, 100);
        bench.dut->sys_reset = 0;
        bench.dut->rgmii_rx_reset = 0;
        bench.send(frame);
        bench.run_until([&] { return bench.frames.size() > before; }, 20000);
        bench.run_ns(3000);

        std::string where = std::string(sys_domain ? "sys" : "PHY receive") + " reset" +
                            (mid_frame ? " in mid-frame" : " while idle");
        EXPECT(bench.frames.size() == before + 1, ("one ARP reply after a " + where).c_str());
        if (bench.frames.size() > before) {
            const Bytes& b = bench.frames[before].bytes;
            EXPECT(b.size() == 64 && get16(b, 12) == 0x0806 && get16(b, 20) == 2 && get32(b, 28) == FPGA_IP,
                   ("ARP reply fields after a " + where).c_str());
        }
    }
    return ok;
}

// Counterexamples of the replay model: a delayed copy of an older command, and
// a retransmission after a sys reset, are both executed again.
static bool test_replay_limits(Bench& bench) {
    bool ok = true;
    Command first;
    first.op = 2;
    first.session = ++session_counter;
    first.sequence = 1;
    first.address = 0x000C;
    first.data = 0xA1;
    Command second = first;
    second.sequence = 2;
    second.data = 0xB2;
    Reply r = transact(bench, second);
    EXPECT(r.ok && r.status == 0 && r.data == 0xB2, "second command executed first");
    r = transact(bench, first);
    EXPECT(r.ok && r.status == 0 && r.data == 0xA1, "delayed first command executed");
    r = transact(bench, second);
    EXPECT(r.ok && r.status == 0 && r.data == 0xB2, "copy of the second command executed again");
    Host host(bench);
    r = host.read(0x000C);
    EXPECT(r.ok && r.data == 0xB2, "register holds the copy's value");

    Command stored = first;
    stored.sequence = 7;
    stored.data = 0xC3;
    r = transact(bench, stored);
    EXPECT(r.ok && r.status == 0, "command before the reset");
    bench.run_until([&] { return bench.dut->sys_clk == 1; }, 100);
    bench.dut->sys_reset = 1;
    bench.run_ns(100);
    bench.run_until([&] { return bench.dut->sys_clk == 1; }, 100);
    bench.dut->sys_reset = 0;
    bench.run_ns(2000);
    r = host.read(0x000C);
    EXPECT(r.ok && r.data == 0, "scratch back at its reset value");
    r = transact(bench, stored);
    EXPECT(r.ok && r.status == 0, "retransmission after the reset answered");
    r = host.read(0x000C);
    EXPECT(r.ok && r.data == 0xC3, "retransmission after the reset executed again");
    return ok;
}

// IP length one short of the UDP length plus the IP header, then exactly that
static bool test_length_limits(Bench& bench) {
    bool ok = true;
    Host host(bench);
    Reply r = host.write(0x000C, 0x1111);
    EXPECT(r.ok && r.status == 0, "scratch write");
    Command c;
    c.op = 2;
    c.session = host.session;
    c.sequence = ++host.sequence;
    c.address = 0x000C;
    c.data = 0x2222;
    IpOptions short_ip;
    short_ip.total_length = 20 + 8 + 20 - 1;
    size_t before = bench.frames.size();
    bench.send_command(c, HOST_PORT, false, short_ip);
    bench.run_ns(20000);
    EXPECT(bench.frames.size() == before, "IP length below UDP length plus 20 dropped");
    IpOptions exact_ip;
    exact_ip.total_length = 20 + 8 + 20;
    bench.send_command(c, HOST_PORT, false, exact_ip);
    bool seen = bench.run_until([&] { return bench.frames.size() > before; }, 60000);
    r = seen ? decode_reply(bench.frames[before]) : Reply{};
    EXPECT(r.ok && r.status == 0 && r.data == 0x2222, "IP length equal to UDP length plus 20 executed");
    return ok;
}

// payloads around the 18 bytes below which a frame is padded
static bool test_short_payloads(Bench& bench) {
    bool ok = true;
    Host host(bench);
    set_data_destination(host);
    std::vector<Bytes> sent;
    for (size_t length = 15; length <= 20; length++) {
        Bytes payload(length);
        for (size_t i = 0; i < length; i++) payload[i] = uint8_t(0x30 + 7 * i + length);
        payload[2] = 1;
        sent.push_back(payload);
        bench.queue_packet(payload);
    }
    size_t before = bench.frames.size();
    bench.run_until([&] { return bench.frames.size() >= before + sent.size(); }, 100000);
    EXPECT(bench.frames.size() == before + sent.size(), "every short packet sent");
    for (size_t i = 0; i < sent.size() && before + i < bench.frames.size(); i++) {
        const Frame& f = bench.frames[before + i];
        check_data_frame(f, sent[i], ok);
        size_t expected = std::max<size_t>(60, 42 + sent[i].size()) + 4;
        EXPECT(f.bytes.size() == expected, "frame padded to 64 bytes only below 18 payload bytes");
    }
    return ok;
}

// The variant core offers bytes faster than the wire takes them, so the ring
// fills and packet_ready must fall before a byte is overwritten.
static bool test_ring_full(Bench& bench) {
    bool ok = true;
    Host host(bench);
    set_data_destination(host);
    std::vector<Bytes> sent;
    uint32_t seed = 0x1234567;
    for (int p = 0; p < 80; p++) {
        Bytes payload(1400);
        for (auto& b : payload) {
            seed = seed * 1664525u + 1013904223u;
            b = uint8_t(seed >> 24);
        }
        payload[2] = 1;
        sent.push_back(payload);
        bench.queue_packet(payload);
    }
    uint64_t stalls = bench.packet_stalls;
    size_t before = bench.frames.size();
    bench.run_until([&] { return bench.frames.size() >= before + sent.size(); }, 2000000);
    EXPECT(bench.frames.size() == before + sent.size(), "every packet sent");
    EXPECT(bench.packet_stalls > stalls, "ring never full, packet_ready never fell");
    for (size_t i = 0; i < sent.size() && before + i < bench.frames.size(); i++)
        check_data_frame(bench.frames[before + i], sent[i], ok);
    return ok;
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Bench bench;
    struct Test {
        const char* name;
        bool (*run)(Bench&);
    } tests[] = {
        {"arp_reply", test_arp},
        {"register_read_write", test_register_read_write},
        {"new_session_reuses_sequence", test_new_session_reuses_sequence},
        {"repeated_command", test_repeated_command},
        {"replay_limits", test_replay_limits},
        {"bad_fcs_and_filters", test_bad_fcs},
        {"back_to_back_commands", test_back_to_back},
        {"write_during_stripe_reset", test_write_during_stripe_reset},
        {"offset_write_time_out", test_offset_time_out},
        {"receiver_setting_reload", test_receiver_setting_reload},
        {"status_with_clock_stopped", test_status_with_clock_stopped},
        {"data_packets", test_data_packets},
        {"arbitration", test_arbitration},
        {"local_ip_write_during_data", test_local_ip_write_during_data},
        {"loss_totals", test_loss_totals},
        {"rgmii_reset_mid_frame", test_rgmii_reset_mid_frame},
        {"sys_reset_first_cycle", test_sys_reset_first_cycle},
        {"arp_after_each_reset", test_arp_after_each_reset},
        {"length_limits", test_length_limits},
        {"short_payloads", test_short_payloads},
        {"ring_full", test_ring_full},
    };
    Result result;
    for (auto& t : tests) {
        bool ok = t.run(bench);
        std::printf("%s %s\n", ok ? "PASS" : "FAIL", t.name);
        if (ok) result.passed++;
        else result.failed++;
    }
    std::printf("%d passed, %d failed\n", result.passed, result.failed);
    return result.failed == 0 ? 0 : 1;
}
