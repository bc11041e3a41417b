// =============================================================================
// test_host_link.cpp : Ethernet, ARP and register bridge
// =============================================================================
#include <cstring>
#include <map>

#include "host_link.hpp"
#include "test.hpp"

using namespace readout;

namespace {

const MacAddress host_mac = {0x02, 0x00, 0x00, 0x00, 0x00, 0x01};
const MacAddress device_mac = {0x02, 0x42, 0x44, 0x45, 0x44, 0x00};
const uint32_t host_ip = 0xC0A80001;
const uint32_t device_ip = 0xC0A80064;

UdpDatagram sample_datagram(size_t payload_bytes) {
    UdpDatagram datagram;
    datagram.destination_mac = host_mac;
    datagram.source_mac = device_mac;
    datagram.source_ip = device_ip;
    datagram.destination_ip = host_ip;
    datagram.source_port = DATA_SOURCE_PORT;
    datagram.destination_port = 40000;
    for (size_t i = 0; i < payload_bytes; ++i) datagram.payload.push_back(uint8_t(i * 7));
    return datagram;
}

Bytes command_bytes(uint8_t op, uint32_t session, uint32_t sequence, uint32_t address, uint32_t data) {
    RegisterCommand command;
    command.op = op;
    command.session = session;
    command.sequence = sequence;
    command.address = address;
    command.data = data;
    return pack_register(command);
}

// register file stand-in that counts accesses
struct Registers {
    std::map<uint32_t, uint32_t> values;
    int accesses = 0;
    RegisterExecutor executor() {
        return [this](bool write, uint32_t address, uint32_t data) {
            ++accesses;
            if (address >= 0x1000) return RegisterAccess{STATUS_BAD_ADDRESS, 0};
            if (write) values[address] = data;
            return RegisterAccess{STATUS_DONE, values[address]};
        };
    }
};

}  // namespace

TEST(crc32_check_values) {
    const char* text = "123456789";
    CHECK_EQ(crc32(reinterpret_cast<const uint8_t*>(text), 9), 0xCBF43926u);
    const uint8_t header[20] = {0x45, 0x00, 0x00, 0x73, 0x00, 0x00, 0x40, 0x00, 0x40, 0x11,
                                0x00, 0x00, 0xC0, 0xA8, 0x00, 0x01, 0xC0, 0xA8, 0x00, 0xC7};
    CHECK_EQ(ipv4_checksum(header, 20), 0xB861);
}

TEST(udp_frame_layout) {
    Bytes frame = build_udp_frame(sample_datagram(4));
    CHECK_EQ(frame.size(), 64u);
    CHECK_EQ(frame[12], 0x08);
    CHECK_EQ(frame[13], 0x00);
    CHECK_EQ(frame[14], 0x45);
    CHECK_EQ(get_be(frame.data() + 16, 2), 32u);      // IP total length
    CHECK_EQ(get_be(frame.data() + 20, 2), 0x4000u);  // DF
    CHECK_EQ(frame[22], 64);
    CHECK_EQ(frame[23], 17);
    CHECK_EQ(get_be(frame.data() + 34, 2), 50001u);
    CHECK_EQ(get_be(frame.data() + 38, 2), 12u);  // UDP length
    CHECK_EQ(get_be(frame.data() + 40, 2), 0u);   // UDP checksum

    // FCS over the frame leaves the CRC residue
    CHECK_EQ(crc32(frame.data(), frame.size()), 0x2144DF1Cu);

    UdpDatagram parsed;
    std::string error;
    CHECK(parse_udp_frame(frame, parsed, &error));
    CHECK_EQ(parsed.payload.size(), 4u);
    CHECK_EQ(parsed.source_ip, device_ip);
    CHECK_EQ(parsed.destination_port, 40000);

    CHECK(!parse_udp_frame(build_udp_frame(sample_datagram(1477)), parsed, &error));
    CHECK(error == "frame too long");
    Bytes large = build_udp_frame(sample_datagram(1456));
    CHECK_EQ(large.size(), 14u + 20 + 8 + 1456 + 4);
    CHECK(parse_udp_frame(large, parsed));
    CHECK(parsed.payload == sample_datagram(1456).payload);

    Bytes preamble = with_preamble(frame);
    CHECK_EQ(preamble.size(), frame.size() + 8);
    CHECK_EQ(preamble[7], 0xD5);
}

TEST(udp_frame_rejects) {
    Bytes frame = build_udp_frame(sample_datagram(100));
    std::string error;
    UdpDatagram parsed;

    Bytes bad = frame;
    bad[50] ^= 0x10;
    CHECK(!parse_udp_frame(bad, parsed, &error));
    CHECK(error == "bad FCS");

    UdpDatagram fragment = sample_datagram(100);
    fragment.dont_fragment = false;
    bad = build_udp_frame(fragment);
    bad[20] |= 0x20;  // more fragments
    bad.resize(bad.size() - 4);
    uint16_t checksum = 0;
    bad[24] = bad[25] = 0;
    checksum = ipv4_checksum(bad.data() + 14, 20);
    bad[24] = uint8_t(checksum >> 8);
    bad[25] = uint8_t(checksum);
    uint32_t fcs = crc32(bad.data(), bad.size());
    for (int i = 0; i < 4; ++i) bad.push_back(uint8_t(fcs >> (8 * i)));
    CHECK(!parse_udp_frame(bad, parsed, &error));
    CHECK(error == "IP fragment");
}

TEST(arp_request_and_reply) {
    ArpMessage request;
    request.sender_mac = host_mac;
    request.sender_ip = host_ip;
    request.target_ip = device_ip;
    MacAddress broadcast;
    broadcast.fill(0xFF);
    Bytes frame = build_arp_frame(broadcast, host_mac, request);
    CHECK_EQ(frame.size(), 64u);

    Bytes reply = device_arp_reply(frame, device_mac, device_ip);
    CHECK_EQ(reply.size(), 64u);
    ArpMessage answer;
    CHECK(parse_arp_frame(reply, answer));
    CHECK_EQ(answer.operation, ARP_REPLY);
    CHECK(answer.sender_mac == device_mac);
    CHECK_EQ(answer.sender_ip, device_ip);
    CHECK(answer.target_mac == host_mac);
    CHECK_EQ(answer.target_ip, host_ip);
    CHECK(std::memcmp(reply.data(), host_mac.data(), 6) == 0);

    request.target_ip = device_ip + 1;
    CHECK(device_arp_reply(build_arp_frame(broadcast, host_mac, request), device_mac, device_ip).empty());
    request.target_ip = device_ip;
    request.operation = ARP_REPLY;
    CHECK(device_arp_reply(build_arp_frame(broadcast, host_mac, request), device_mac, device_ip).empty());
}

TEST(register_command_layout) {
    Bytes bytes = command_bytes(REGISTER_WRITE, 0x11223344, 0x55667788, 0x0040, 0xCAFEF00D);
    const uint8_t expected[20] = {0xBD, 0x5C, 2, 0, 0x11, 0x22, 0x33, 0x44, 0x55, 0x66,
                                  0x77, 0x88, 0, 0, 0, 0x40, 0xCA, 0xFE, 0xF0, 0x0D};
    CHECK_EQ(bytes.size(), 20u);
    for (int i = 0; i < 20; ++i) CHECK_EQ(bytes[i], expected[i]);
}

TEST(register_replay_rule) {
    Registers registers;
    RegisterBridge bridge;
    RegisterCommand reply;

    // first command after reset, even session 0 sequence 0, is executed
    parse_register(bridge.handle(command_bytes(REGISTER_WRITE, 0, 0, 0x0C, 5), registers.executor()), reply);
    CHECK(bridge.executed());
    CHECK_EQ(reply.op, 0x82);
    CHECK_EQ(reply.status, STATUS_DONE);
    bridge.handle(command_bytes(REGISTER_WRITE, 0, 0, 0x0C, 5), registers.executor());
    CHECK(!bridge.executed());

    // session A, sequence 1
    Bytes first = bridge.handle(command_bytes(REGISTER_WRITE, 0xA, 1, 0x0C, 7), registers.executor());
    CHECK(bridge.executed());
    CHECK_EQ(registers.values[0x0C], 7u);

    // repeat: stored reply, no access
    registers.values[0x0C] = 99;
    Bytes again = bridge.handle(command_bytes(REGISTER_WRITE, 0xA, 1, 0x0C, 7), registers.executor());
    CHECK(!bridge.executed());
    CHECK(again == first);
    CHECK_EQ(registers.values[0x0C], 99u);

    // a new session reusing sequence 1 is executed
    Bytes fresh = bridge.handle(command_bytes(REGISTER_READ, 0xB, 1, 0x0C, 0), registers.executor());
    CHECK(bridge.executed());
    parse_register(fresh, reply);
    CHECK_EQ(reply.op, 0x81);
    CHECK_EQ(reply.data, 99u);
    CHECK_EQ(reply.session, 0xBu);

    // the old session's repeat is executed again, because only the last is stored
    bridge.handle(command_bytes(REGISTER_WRITE, 0xA, 1, 0x0C, 7), registers.executor());
    CHECK(bridge.executed());
    CHECK_EQ(registers.values[0x0C], 7u);

    // bad address
    parse_register(bridge.handle(command_bytes(REGISTER_READ, 0xA, 2, 0x2000, 0), registers.executor()), reply);
    CHECK_EQ(reply.status, STATUS_BAD_ADDRESS);
    CHECK_EQ(reply.data, 0u);
    int accesses = registers.accesses;
    parse_register(bridge.handle(command_bytes(REGISTER_READ, 0xA, 3, 0x0D, 0), registers.executor()), reply);
    CHECK_EQ(reply.status, STATUS_BAD_ADDRESS);
    CHECK_EQ(registers.accesses, accesses);
    parse_register(bridge.handle(command_bytes(REGISTER_READ, 0xA, 4, 0x10000, 0), registers.executor()), reply);
    CHECK_EQ(reply.status, STATUS_BAD_ADDRESS);
    CHECK_EQ(registers.accesses, accesses);
    CHECK(bridge.executed() == false);
}

TEST(register_bad_commands) {
    Registers registers;
    RegisterBridge bridge;
    Bytes stored = bridge.handle(command_bytes(REGISTER_WRITE, 1, 1, 0x0C, 3), registers.executor());
    RegisterCommand reply;

    // wrong op, wrong magic, short: status 3, not executed, not stored
    Bytes bad_op = command_bytes(3, 1, 2, 0x0C, 4);
    parse_register(bridge.handle(bad_op, registers.executor()), reply);
    CHECK_EQ(reply.status, STATUS_BAD_COMMAND);
    CHECK_EQ(reply.op, 0x83);
    CHECK(!bridge.executed());

    Bytes bad_magic = command_bytes(REGISTER_WRITE, 1, 2, 0x0C, 4);
    bad_magic[1] = 0x5D;
    parse_register(bridge.handle(bad_magic, registers.executor()), reply);
    CHECK_EQ(reply.status, STATUS_BAD_COMMAND);
    CHECK_EQ(reply.magic, REGISTER_MAGIC);

    Bytes short_command = command_bytes(REGISTER_WRITE, 1, 2, 0x0C, 4);
    short_command.pop_back();
    parse_register(bridge.handle(short_command, registers.executor()), reply);
    CHECK_EQ(reply.status, STATUS_BAD_COMMAND);
    CHECK_EQ(reply.sequence, 2u);
    CHECK_EQ(registers.values[0x0C], 3u);

    // the stored command is still the last executed one
    CHECK(bridge.handle(command_bytes(REGISTER_WRITE, 1, 1, 0x0C, 3), registers.executor()) == stored);
    CHECK(!bridge.executed());
}
