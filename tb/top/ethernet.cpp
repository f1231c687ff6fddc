// Ethernet, IPv4 and UDP for the bench
#include "ethernet.h"

#include <cstdio>

#include "Vaniseed_core.h"
#include "checks.h"

namespace {

uint32_t crc_table[256];

bool make_crc_table() {
    for (uint32_t index = 0; index < 256; index++) {
        uint32_t value = index;
        for (int bit = 0; bit < 8; bit++)
            value = (value & 1) ? (value >> 1) ^ 0xEDB88320u : value >> 1;
        crc_table[index] = value;
    }
    return true;
}

const bool crc_table_ready = make_crc_table();

constexpr uint16_t ETHERTYPE_IPV4 = 0x0800;
constexpr uint16_t ETHERTYPE_ARP = 0x0806;

Bytes ethernet_header(const MacAddress& destination, const MacAddress& source, uint16_t type) {
    Bytes bytes(destination.begin(), destination.end());
    bytes.insert(bytes.end(), source.begin(), source.end());
    put16(bytes, type);
    return bytes;
}

void append_ipv4_header(Bytes& bytes, uint32_t source, uint32_t destination, uint8_t protocol,
                        size_t payload_length) {
    static uint16_t identification = 0x1000;
    size_t start = bytes.size();
    bytes.push_back(0x45);
    bytes.push_back(0x00);
    put16(bytes, static_cast<uint16_t>(20 + payload_length));
    put16(bytes, identification++);
    put16(bytes, 0x4000);
    bytes.push_back(64);
    bytes.push_back(protocol);
    put16(bytes, 0);
    put32(bytes, source);
    put32(bytes, destination);
    uint16_t checksum = ip_checksum(&bytes[start], 20);
    bytes[start + 10] = checksum >> 8;
    bytes[start + 11] = checksum & 0xFF;
}

}  // namespace

uint32_t crc32(const uint8_t* data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t index = 0; index < length; index++)
        crc = crc_table[(crc ^ data[index]) & 0xFF] ^ (crc >> 8);
    return ~crc;
}

uint16_t ip_checksum(const uint8_t* data, size_t length) {
    uint32_t sum = 0;
    for (size_t index = 0; index + 1 < length; index += 2)
        sum += get16(data + index);
    if (length & 1)
        sum += data[length - 1] << 8;
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    return static_cast<uint16_t>(~sum);
}

void put16(Bytes& bytes, uint16_t value) {
    bytes.push_back(value >> 8);
    bytes.push_back(value & 0xFF);
}

void put32(Bytes& bytes, uint32_t value) {
    put16(bytes, value >> 16);
    put16(bytes, value & 0xFFFF);
}

uint16_t get16(const uint8_t* data) { return static_cast<uint16_t>(data[0] << 8 | data[1]); }

uint32_t get32(const uint8_t* data) { return static_cast<uint32_t>(get16(data)) << 16 | get16(data + 2); }

std::string mac_text(const MacAddress& mac) {
    char text[24];
    std::snprintf(text, sizeof text, "%02x:%02x:%02x:%02x:%02x:%02x", mac[0], mac[1], mac[2], mac[3], mac[4],
                  mac[5]);
    return text;
}

std::string ip_text(uint32_t ip) {
    char text[20];
    std::snprintf(text, sizeof text, "%u.%u.%u.%u", ip >> 24, (ip >> 16) & 0xFF, (ip >> 8) & 0xFF, ip & 0xFF);
    return text;
}

Bytes udp_frame(const Endpoint& source, const Endpoint& destination, const Bytes& payload) {
    Bytes bytes = ethernet_header(destination.mac, source.mac, ETHERTYPE_IPV4);
    append_ipv4_header(bytes, source.ip, destination.ip, 17, 8 + payload.size());
    put16(bytes, source.port);
    put16(bytes, destination.port);
    put16(bytes, static_cast<uint16_t>(8 + payload.size()));
    put16(bytes, 0);
    bytes.insert(bytes.end(), payload.begin(), payload.end());
    return bytes;
}

Bytes arp_request(const Endpoint& source, uint32_t target_ip) {
    MacAddress broadcast{0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
    Bytes bytes = ethernet_header(broadcast, source.mac, ETHERTYPE_ARP);
    put16(bytes, 1);
    put16(bytes, ETHERTYPE_IPV4);
    bytes.push_back(6);
    bytes.push_back(4);
    put16(bytes, 1);
    bytes.insert(bytes.end(), source.mac.begin(), source.mac.end());
    put32(bytes, source.ip);
    for (int index = 0; index < 6; index++)
        bytes.push_back(0);
    put32(bytes, target_ip);
    return bytes;
}

Bytes icmp_echo_request(const Endpoint& source, const MacAddress& destination_mac, uint32_t destination_ip,
                        uint16_t identifier, uint16_t sequence, const Bytes& data) {
    Bytes bytes = ethernet_header(destination_mac, source.mac, ETHERTYPE_IPV4);
    append_ipv4_header(bytes, source.ip, destination_ip, 1, 8 + data.size());
    size_t start = bytes.size();
    bytes.push_back(8);
    bytes.push_back(0);
    put16(bytes, 0);
    put16(bytes, identifier);
    put16(bytes, sequence);
    bytes.insert(bytes.end(), data.begin(), data.end());
    uint16_t checksum = ip_checksum(&bytes[start], bytes.size() - start);
    bytes[start + 2] = checksum >> 8;
    bytes[start + 3] = checksum & 0xFF;
    return bytes;
}

Bytes wire_bytes(const Bytes& frame) {
    Bytes bytes(7, 0x55);
    bytes.push_back(0xD5);
    Bytes body = frame;
    if (body.size() < 60)
        body.resize(60, 0);
    uint32_t fcs = crc32(body.data(), body.size());
    bytes.insert(bytes.end(), body.begin(), body.end());
    for (int index = 0; index < 4; index++)
        bytes.push_back((fcs >> (8 * index)) & 0xFF);
    return bytes;
}

// Receive driver
void ReceiveDriver::send(const Bytes& frame, int gap_bytes) { send_wire(wire_bytes(frame), gap_bytes); }

void ReceiveDriver::send_wire(const Bytes& bytes, int gap_bytes) { queue_.push_back({bytes, gap_bytes}); }

void ReceiveDriver::edge() {
    Vaniseed_core* top = bench_.top();

    // Keep the line idle through the gap
    if (gap_ > 0) {
        gap_--;
        top->rgmii_rx_ctl = 0;
        top->rgmii_rx_data = 0;
        return;
    }
    if (!active_ && !queue_.empty() && !(hold && hold())) {
        active_ = true;
        position_ = 0;
    }
    if (!active_) {
        top->rgmii_rx_ctl = 0;
        top->rgmii_rx_data = 0;
        return;
    }

    Item& item = queue_.front();
    top->rgmii_rx_ctl = 3;
    top->rgmii_rx_data = item.bytes[position_++];
    if (position_ == item.bytes.size()) {
        active_ = false;
        position_ = 0;
        gap_ = item.gap;
        queue_.pop_front();
        last_frame_end_ = bench_.now();
        frames_sent_++;
    }
}

// Transmit monitor
void TransmitMonitor::fail(const std::string& message) {
    errors_++;
    tally.fail("tx frame %llu at %.3f us: %s", static_cast<unsigned long long>(frames_), to_us(start_),
               message.c_str());
}

void TransmitMonitor::edge() {
    Vaniseed_core* top = bench_.top();
    bool enable = top->rgmii_tx_ctl & 1;
    bool second = (top->rgmii_tx_ctl >> 1) & 1;
    if (enable != second) {
        start_ = bench_.now();
        fail("TX_CTL halves differ (transmit error)");
    }

    if (enable) {
        if (!in_frame_) {
            in_frame_ = true;
            start_ = bench_.now();
            bytes_.clear();
            if (frames_ > 0) {
                if (idle_cycles_ < minimum_gap_)
                    minimum_gap_ = static_cast<int>(idle_cycles_);
                if (idle_cycles_ < 12)
                    fail("inter-frame gap of " + std::to_string(idle_cycles_) + " bytes");
            }
        }
        bytes_.push_back(top->rgmii_tx_data);
        return;
    }
    if (in_frame_) {
        in_frame_ = false;
        idle_cycles_ = 0;
        finish();
    }
    idle_cycles_++;
}

void TransmitMonitor::finish() {
    frames_++;
    if (static_cast<int64_t>(frames_) - 1 == corrupt_frame && bytes_.size() > 30)
        bytes_.erase(bytes_.begin() + 30);
    const Bytes& bytes = bytes_;
    if (bytes.size() < 8) {
        fail("shorter than its preamble");
        return;
    }
    for (int index = 0; index < 7; index++) {
        if (bytes[index] != 0x55) {
            fail("preamble byte " + std::to_string(index) + " is not 55");
            return;
        }
    }
    if (bytes[7] != 0xD5) {
        fail("no start delimiter");
        return;
    }
    Bytes frame(bytes.begin() + 8, bytes.end());
    if (frame.size() < 64 || frame.size() > 1522) {
        fail("frame of " + std::to_string(frame.size()) + " bytes with FCS");
        return;
    }
    size_t body = frame.size() - 4;
    uint32_t fcs = crc32(frame.data(), body);
    uint32_t sent = frame[body] | frame[body + 1] << 8 | frame[body + 2] << 16 | static_cast<uint32_t>(frame[body + 3]) << 24;
    if (fcs != sent) {
        char text[64];
        std::snprintf(text, sizeof text, "FCS %08x, expected %08x", sent, fcs);
        fail(text);
        return;
    }

    // Content length from the frame's own headers, the rest must be zero padding up to 60 bytes
    uint16_t type = get16(&frame[12]);
    size_t content;
    if (type == ETHERTYPE_IPV4 && body >= 34)
        content = 14 + get16(&frame[16]);
    else if (type == ETHERTYPE_ARP)
        content = 42;
    else {
        fail("unknown ethertype");
        return;
    }
    size_t expected = content < 60 ? 60 : content;
    if (body != expected) {
        fail("frame of " + std::to_string(body) + " bytes carries " + std::to_string(content) + " bytes");
        return;
    }
    for (size_t index = content; index < body; index++) {
        if (frame[index] != 0) {
            fail("padding byte " + std::to_string(index) + " is not zero");
            return;
        }
    }
    if (type == ETHERTYPE_IPV4 && ip_checksum(&frame[14], 20) != 0) {
        fail("IPv4 header checksum");
        return;
    }

    frame.resize(content);
    if (on_frame)
        on_frame(Frame{frame, start_, frames_ - 1});
}
