// =============================================================================
// host_link.cpp : Ethernet, IPv4, UDP, ARP and register commands
// =============================================================================
#include "host_link.hpp"

#include <algorithm>

namespace readout {

namespace {

bool fail(std::string* error, const char* reason) {
    if (error) *error = reason;
    return false;
}

void put_mac(Bytes& out, const MacAddress& mac) { out.insert(out.end(), mac.begin(), mac.end()); }

MacAddress get_mac(const uint8_t* bytes) {
    MacAddress mac;
    std::copy(bytes, bytes + 6, mac.begin());
    return mac;
}

// pad to the minimum size and append the FCS
Bytes finish_frame(Bytes frame) {
    if (frame.size() < size_t(ETHERNET_MIN_BYTES)) frame.resize(ETHERNET_MIN_BYTES, 0);
    uint32_t fcs = crc32(frame.data(), frame.size());
    for (int i = 0; i < 4; ++i) frame.push_back(uint8_t(fcs >> (8 * i)));
    return frame;
}

bool check_fcs(const Bytes& frame, std::string* error) {
    if (frame.size() < size_t(ETHERNET_MIN_BYTES) + 4) return fail(error, "runt frame");
    if (frame.size() > size_t(ETHERNET_MAX_BYTES)) return fail(error, "frame too long");
    uint32_t fcs = crc32(frame.data(), frame.size() - 4);
    for (int i = 0; i < 4; ++i)
        if (frame[frame.size() - 4 + i] != uint8_t(fcs >> (8 * i))) return fail(error, "bad FCS");
    return true;
}

}  // namespace

// =============================================================================
// Ethernet and IPv4
// =============================================================================

uint32_t crc32(const uint8_t* data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; ++i) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1)));
    }
    return ~crc;
}

uint16_t ipv4_checksum(const uint8_t* header, size_t length) {
    uint32_t sum = 0;
    for (size_t i = 0; i + 1 < length; i += 2) sum += uint32_t(header[i] << 8 | header[i + 1]);
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(~sum);
}

Bytes build_udp_frame(const UdpDatagram& datagram) {
    Bytes frame;
    put_mac(frame, datagram.destination_mac);
    put_mac(frame, datagram.source_mac);
    put_be(frame, ETHERTYPE_IPV4, 2);

    // IPv4 header, no options
    size_t ip_start = frame.size();
    uint16_t total = uint16_t(20 + 8 + datagram.payload.size());
    put_be(frame, 0x45, 1);
    put_be(frame, 0, 1);
    put_be(frame, total, 2);
    put_be(frame, datagram.identification, 2);
    put_be(frame, datagram.dont_fragment ? 0x4000 : 0, 2);
    put_be(frame, datagram.ttl, 1);
    put_be(frame, 17, 1);
    put_be(frame, 0, 2);
    put_be(frame, datagram.source_ip, 4);
    put_be(frame, datagram.destination_ip, 4);
    uint16_t checksum = ipv4_checksum(frame.data() + ip_start, 20);
    frame[ip_start + 10] = uint8_t(checksum >> 8);
    frame[ip_start + 11] = uint8_t(checksum);

    // UDP header, checksum 0
    put_be(frame, datagram.source_port, 2);
    put_be(frame, datagram.destination_port, 2);
    put_be(frame, 8 + datagram.payload.size(), 2);
    put_be(frame, 0, 2);
    frame.insert(frame.end(), datagram.payload.begin(), datagram.payload.end());
    return finish_frame(std::move(frame));
}

Bytes with_preamble(const Bytes& frame) {
    Bytes out(7, 0x55);
    out.push_back(0xD5);
    out.insert(out.end(), frame.begin(), frame.end());
    return out;
}

bool parse_udp_frame(const Bytes& frame, UdpDatagram& datagram, std::string* error) {
    if (!check_fcs(frame, error)) return false;
    if (get_be(frame.data() + 12, 2) != ETHERTYPE_IPV4) return fail(error, "not IPv4");

    const uint8_t* ip = frame.data() + 14;
    size_t available = frame.size() - 4 - 14;
    if (ip[0] != 0x45) return fail(error, "IP version or options");
    if (ipv4_checksum(ip, 20) != 0) return fail(error, "bad IP checksum");
    uint16_t total = uint16_t(get_be(ip + 2, 2));
    if (total < 28 || total > available) return fail(error, "bad IP length");
    uint16_t fragment = uint16_t(get_be(ip + 6, 2));
    if ((fragment & 0x3FFF) != 0) return fail(error, "IP fragment");
    if (ip[9] != 17) return fail(error, "not UDP");

    const uint8_t* udp = ip + 20;
    uint16_t udp_length = uint16_t(get_be(udp + 4, 2));
    if (udp_length != total - 20) return fail(error, "bad UDP length");

    datagram.destination_mac = get_mac(frame.data());
    datagram.source_mac = get_mac(frame.data() + 6);
    datagram.identification = uint16_t(get_be(ip + 4, 2));
    datagram.dont_fragment = (fragment & 0x4000) != 0;
    datagram.ttl = ip[8];
    datagram.source_ip = uint32_t(get_be(ip + 12, 4));
    datagram.destination_ip = uint32_t(get_be(ip + 16, 4));
    datagram.source_port = uint16_t(get_be(udp, 2));
    datagram.destination_port = uint16_t(get_be(udp + 2, 2));
    datagram.payload.assign(udp + 8, udp + udp_length);
    return true;
}

// =============================================================================
// ARP
// =============================================================================

Bytes build_arp_frame(const MacAddress& destination, const MacAddress& source, const ArpMessage& message) {
    Bytes frame;
    put_mac(frame, destination);
    put_mac(frame, source);
    put_be(frame, ETHERTYPE_ARP, 2);
    put_be(frame, 1, 2);       // Ethernet
    put_be(frame, 0x0800, 2);  // IPv4
    put_be(frame, 6, 1);
    put_be(frame, 4, 1);
    put_be(frame, message.operation, 2);
    put_mac(frame, message.sender_mac);
    put_be(frame, message.sender_ip, 4);
    put_mac(frame, message.target_mac);
    put_be(frame, message.target_ip, 4);
    return finish_frame(std::move(frame));
}

bool parse_arp_frame(const Bytes& frame, ArpMessage& message, std::string* error) {
    if (!check_fcs(frame, error)) return false;
    if (get_be(frame.data() + 12, 2) != ETHERTYPE_ARP) return fail(error, "not ARP");
    const uint8_t* arp = frame.data() + 14;
    if (get_be(arp, 2) != 1 || get_be(arp + 2, 2) != 0x0800 || arp[4] != 6 || arp[5] != 4)
        return fail(error, "not Ethernet/IPv4 ARP");
    message.operation = uint16_t(get_be(arp + 6, 2));
    message.sender_mac = get_mac(arp + 8);
    message.sender_ip = uint32_t(get_be(arp + 14, 4));
    message.target_mac = get_mac(arp + 18);
    message.target_ip = uint32_t(get_be(arp + 24, 4));
    return true;
}

Bytes device_arp_reply(const Bytes& frame, const MacAddress& local_mac, uint32_t local_ip) {
    ArpMessage request;
    if (!parse_arp_frame(frame, request)) return {};
    if (request.operation != ARP_REQUEST || request.target_ip != local_ip) return {};

    ArpMessage reply;
    reply.operation = ARP_REPLY;
    reply.sender_mac = local_mac;
    reply.sender_ip = local_ip;
    reply.target_mac = request.sender_mac;
    reply.target_ip = request.sender_ip;
    return build_arp_frame(request.sender_mac, local_mac, reply);
}

// =============================================================================
// Register commands
// =============================================================================

Bytes pack_register(const RegisterCommand& command) {
    Bytes out;
    put_be(out, command.magic, 2);
    put_be(out, command.op, 1);
    put_be(out, command.status, 1);
    put_be(out, command.session, 4);
    put_be(out, command.sequence, 4);
    put_be(out, command.address, 4);
    put_be(out, command.data, 4);
    return out;
}

bool parse_register(const Bytes& payload, RegisterCommand& command) {
    if (payload.size() != size_t(REGISTER_BYTES)) return false;
    command.magic = uint16_t(get_be(payload.data(), 2));
    command.op = payload[2];
    command.status = payload[3];
    command.session = uint32_t(get_be(payload.data() + 4, 4));
    command.sequence = uint32_t(get_be(payload.data() + 8, 4));
    command.address = uint32_t(get_be(payload.data() + 12, 4));
    command.data = uint32_t(get_be(payload.data() + 16, 4));
    return true;
}

void RegisterBridge::reset() {
    stored_ = false;
    session_ = 0;
    sequence_ = 0;
    reply_.clear();
    executed_ = false;
}

Bytes RegisterBridge::handle(const Bytes& payload, const RegisterExecutor& execute) {
    executed_ = false;

    // A malformed command is answered from the bytes that arrived, missing
    // bytes read as zero, and is neither executed nor stored.
    RegisterCommand command;
    bool well_formed = parse_register(payload, command) && command.magic == REGISTER_MAGIC &&
                       (command.op == REGISTER_READ || command.op == REGISTER_WRITE);
    if (!well_formed) {
        Bytes padded = payload;
        padded.resize(REGISTER_BYTES, 0);
        parse_register(padded, command);
        command.magic = REGISTER_MAGIC;
        command.op = uint8_t(command.op + 0x80);
        command.status = STATUS_BAD_COMMAND;
        return pack_register(command);
    }

    // repeat: stored reply, no access
    if (stored_ && command.session == session_ && command.sequence == sequence_) return reply_;

    // an unaligned address or one above 0xFFFF gets status 1 without an access
    RegisterAccess access{STATUS_BAD_ADDRESS, 0};
    if ((command.address & 3) == 0 && command.address <= 0xFFFF) {
        access = execute(command.op == REGISTER_WRITE, command.address, command.data);
        executed_ = true;
    }
    RegisterCommand reply = command;
    reply.op = uint8_t(command.op + 0x80);
    reply.status = access.status;
    reply.data = command.op == REGISTER_WRITE ? command.data : access.data;

    stored_ = true;
    session_ = command.session;
    sequence_ = command.sequence;
    reply_ = pack_register(reply);
    return reply_;
}

}  // namespace readout
