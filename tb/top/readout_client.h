// Capture read-out client of the host
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "bench.h"
#include "ethernet.h"

constexpr uint16_t READOUT_PORT = 7001;
constexpr uint16_t READOUT_MAGIC = 0x4352;
constexpr int READOUT_DATAGRAM_WORDS = 256;
constexpr int READOUT_MAX_WORDS = 4096;

enum ReadoutStatus : uint8_t {
    READOUT_OK = 0,
    READOUT_CAPTURING = 1,
    READOUT_BUSY = 2,
    READOUT_BAD_REQUEST = 3,
    READOUT_NOT_READY = 4,
    READOUT_NOT_STORED = 5,
    READOUT_NONE = 0xFF,
};

const char* readout_status_name(int status);

struct ReadoutRequest {
    uint16_t magic = READOUT_MAGIC;
    uint8_t operation = 1;
    uint8_t reserved = 0;
    uint32_t tag = 0;
    uint32_t address = 0;
    uint16_t count = 1;
    uint16_t reserved_tail = 0;
    size_t extra_bytes = 0;
    size_t length = 0;
    Bytes payload() const;
};

// One response datagram
struct ReadoutResponse {
    bool received = false;
    uint8_t status = READOUT_NONE;
    uint32_t tag = 0;
    uint32_t address = 0;
    uint16_t count = 0;
    std::vector<uint32_t> words;
    Femtoseconds sent = 0;
    Femtoseconds time = 0;
};

// Every datagram of one request
struct ReadoutResult {
    bool complete = false;
    uint8_t status = READOUT_NONE;
    int datagrams = 0;
    std::vector<uint32_t> words;
    std::vector<ReadoutResponse> responses;
    Femtoseconds first = 0;
    Femtoseconds last = 0;
};

class ReadoutClient {
public:
    ReadoutClient(Bench& bench, ReceiveDriver& driver, const Endpoint& self, const Endpoint& image);

    // Datagrams from port 7001 to this client's address and port
    void deliver(const Bytes& payload);
    const Endpoint& self() const { return self_; }
    Femtoseconds now() const { return bench_.now(); }

    // Send without waiting, the tag identifies the datagrams of the response
    uint32_t send(uint32_t address, int count);
    uint32_t send(ReadoutRequest request);

    // First datagram of one tag, leaving the others in the inbox
    ReadoutResponse wait(uint32_t tag, Femtoseconds timeout = 200 * MICROSECOND);
    ReadoutResponse read(uint32_t address, int count, Femtoseconds timeout = 200 * MICROSECOND);

    // Every datagram of one tag, up to the last word asked for or the first datagram that is not ok
    ReadoutResult collect(uint32_t tag, Femtoseconds timeout);

    // Take the oldest datagram, if any
    bool take(ReadoutResponse& response);

    uint64_t requests = 0;

private:
    struct Sent {
        uint32_t tag;
        uint8_t operation;
        Femtoseconds time;
        uint64_t index;
        uint32_t next_address;
        int remaining;
        bool answered;
    };

    Bench& bench_;
    ReceiveDriver& driver_;
    Endpoint self_;
    Endpoint image_;
    uint32_t next_tag_;
    std::deque<ReadoutResponse> inbox_;
    std::deque<Sent> sent_;
    uint64_t last_ok_index_ = 0;
};
