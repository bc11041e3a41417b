// =============================================================================
// host_link.hpp : Ethernet, IPv4, UDP, ARP and register commands
// =============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "formats.hpp"

namespace readout {

using Bytes      = std::vector<uint8_t>;
using MacAddress = std::array<uint8_t, 6>;

constexpr uint16_t ETHERTYPE_IPV4     = 0x0800;
constexpr uint16_t ETHERTYPE_ARP      = 0x0806;
constexpr int      ETHERNET_MIN_BYTES = 60;    // without FCS
constexpr int      ETHERNET_MAX_BYTES = 1522;  // with FCS
constexpr int      REGISTER_BYTES     = 20;

// =============================================================================
// Ethernet and IPv4
// =============================================================================

// FCS of IEEE 802.3, sent least significant byte first
uint32_t crc32(const uint8_t* data, size_t length);

// ones' complement header checksum
uint16_t ipv4_checksum(const uint8_t* header, size_t length);

// The MAC counts the identification of its IPv4 frames from 0 after reset.
struct UdpDatagram {
    MacAddress destination_mac{};
    MacAddress source_mac{};
    uint32_t   source_ip        = 0;
    uint32_t   destination_ip   = 0;
    uint16_t   source_port      = 0;
    uint16_t   destination_port = 0;
    uint16_t   identification   = 0;
    bool       dont_fragment    = true;
    uint8_t    ttl              = 64;
    Bytes      payload;
};

// frame from destination MAC to FCS, padded to 60 bytes before the FCS
Bytes build_udp_frame(const UdpDatagram& datagram);

// preamble and start delimiter ahead of a frame, as RGMII carries it
Bytes with_preamble(const Bytes& frame);

// Checks FCS, IPv4 header, checksum and lengths. Returns false with a reason
// for anything else, including IP options and fragments.
bool parse_udp_frame(const Bytes& frame, UdpDatagram& datagram, std::string* error = nullptr);

// =============================================================================
// ARP
// =============================================================================

constexpr uint16_t ARP_REQUEST = 1;
constexpr uint16_t ARP_REPLY   = 2;

struct ArpMessage {
    uint16_t   operation = ARP_REQUEST;
    MacAddress sender_mac{};
    uint32_t   sender_ip = 0;
    MacAddress target_mac{};
    uint32_t   target_ip = 0;
};

Bytes build_arp_frame(const MacAddress& destination, const MacAddress& source, const ArpMessage& message);
bool  parse_arp_frame(const Bytes& frame, ArpMessage& message, std::string* error = nullptr);

// the device's answer to a received frame, empty when it does not answer
Bytes device_arp_reply(const Bytes& frame, const MacAddress& local_mac, uint32_t local_ip);

// =============================================================================
// Register commands
// =============================================================================

constexpr uint8_t REGISTER_READ  = 1;
constexpr uint8_t REGISTER_WRITE = 2;

constexpr uint8_t STATUS_DONE        = 0;
constexpr uint8_t STATUS_BAD_ADDRESS = 1;
constexpr uint8_t STATUS_UNAVAILABLE = 2;
constexpr uint8_t STATUS_BAD_COMMAND = 3;

struct RegisterCommand {
    uint16_t magic    = REGISTER_MAGIC;
    uint8_t  op       = REGISTER_READ;
    uint8_t  status   = 0;
    uint32_t session  = 0;
    uint32_t sequence = 0;
    uint32_t address  = 0;
    uint32_t data     = 0;
};

Bytes pack_register(const RegisterCommand& command);
bool  parse_register(const Bytes& payload, RegisterCommand& command);

// result of one register access: status and read data
struct RegisterAccess {
    uint8_t  status = STATUS_DONE;
    uint32_t data   = 0;
};

using RegisterExecutor = std::function<RegisterAccess(bool write, uint32_t address, uint32_t data)>;

// Replay rule of the register bridge. Nothing is stored after reset, so the
// first command is always executed.
class RegisterBridge {
public:
    // reply payload; executed() tells whether the access was made
    Bytes handle(const Bytes& payload, const RegisterExecutor& execute);

    bool executed() const { return executed_; }
    void reset();

private:
    bool     stored_   = false;
    uint32_t session_  = 0;
    uint32_t sequence_ = 0;
    Bytes    reply_;
    bool     executed_ = false;
};

}  // namespace readout
