// Ethernet, IPv4 and UDP for the bench
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "bench.h"

using Bytes = std::vector<uint8_t>;
using MacAddress = std::array<uint8_t, 6>;

struct Endpoint {
    MacAddress mac;
    uint32_t ip;
    uint16_t port;
};

uint32_t crc32(const uint8_t* data, size_t length);
uint16_t ip_checksum(const uint8_t* data, size_t length);
void put16(Bytes& bytes, uint16_t value);
void put32(Bytes& bytes, uint32_t value);
uint16_t get16(const uint8_t* data);
uint32_t get32(const uint8_t* data);
std::string mac_text(const MacAddress& mac);
std::string ip_text(uint32_t ip);

// Frames without preamble or FCS
Bytes udp_frame(const Endpoint& source, const Endpoint& destination, const Bytes& payload);
Bytes arp_request(const Endpoint& source, uint32_t target_ip);
Bytes icmp_echo_request(const Endpoint& source, const MacAddress& destination_mac, uint32_t destination_ip,
                        uint16_t identifier, uint16_t sequence, const Bytes& data);

// Preamble, start delimiter, padding and FCS around a frame
Bytes wire_bytes(const Bytes& frame);

// PHY receive side, one byte per rx cycle
class ReceiveDriver {
public:
    explicit ReceiveDriver(Bench& bench) : bench_(bench) {}
    void send(const Bytes& frame, int gap_bytes = 12);
    void send_wire(const Bytes& bytes, int gap_bytes = 12);
    void edge();
    bool idle() const { return queue_.empty() && position_ == 0 && gap_ == 0; }

    // Keep the line idle while this holds, as a PHY does before its link is up
    std::function<bool()> hold;
    Femtoseconds last_frame_end() const { return last_frame_end_; }
    uint64_t frames_sent() const { return frames_sent_; }

private:
    struct Item {
        Bytes bytes;
        int gap;
    };
    Bench& bench_;
    std::deque<Item> queue_;
    size_t position_ = 0;
    int gap_ = 0;
    bool active_ = false;
    Femtoseconds last_frame_end_ = 0;
    uint64_t frames_sent_ = 0;
};

struct Frame {
    Bytes bytes;
    Femtoseconds start;
    uint64_t index;
};

// MAC transmit side
class TransmitMonitor {
public:
    explicit TransmitMonitor(Bench& bench) : bench_(bench) {}
    void edge();
    std::function<void(const Frame&)> on_frame;
    uint64_t frames() const { return frames_; }
    uint64_t errors() const { return errors_; }
    int minimum_gap() const { return minimum_gap_; }
    bool busy() const { return in_frame_; }

    // Drop one byte of this frame before it is checked, to show that the framing check fails
    int64_t corrupt_frame = -1;

private:
    void finish();
    void fail(const std::string& message);
    Bench& bench_;
    bool in_frame_ = false;
    Bytes bytes_;
    Femtoseconds start_ = 0;
    long idle_cycles_ = 1000;
    int minimum_gap_ = 1 << 30;
    uint64_t frames_ = 0;
    uint64_t errors_ = 0;
};
