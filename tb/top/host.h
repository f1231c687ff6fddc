// Register client of the host
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "bench.h"
#include "ethernet.h"

enum Operation : uint8_t { OPEN = 1, READ = 2, WRITE = 3 };

enum Status : uint8_t {
    STATUS_OK = 0,
    STATUS_BAD_SESSION = 1,
    STATUS_BAD_SEQUENCE = 2,
    STATUS_BAD_REQUEST = 3,
    STATUS_BUS_ERROR = 4,
    STATUS_REFUSED = 5,
    STATUS_BAD_ADDRESS = 6,
    STATUS_NONE = 0xFF,
};

const char* status_name(int status);

struct Request {
    uint8_t operation = READ;
    uint8_t count = 1;
    uint32_t session = 0;
    uint32_t sequence = 0;
    uint32_t address = 0;
    std::vector<uint32_t> words;
    Bytes payload() const;
};

struct Response {
    bool received = false;
    uint8_t operation = 0;
    uint8_t status = STATUS_NONE;
    uint32_t session = 0;
    uint32_t sequence = 0;
    uint32_t address = 0;
    std::vector<uint32_t> words;
    Bytes payload;
    Femtoseconds sent = 0;
    Femtoseconds time = 0;
    int attempts = 0;
};

class RegisterClient {
public:
    RegisterClient(Bench& bench, ReceiveDriver& driver, const Endpoint& self, const Endpoint& image);

    // Frames addressed to this client's IP address and port
    void deliver(const Bytes& payload);
    const Endpoint& self() const { return self_; }
    void set_port(uint16_t port) { self_.port = port; }

    // One request in flight, retried unchanged until its response arrives
    Response exchange(const Request& request, int attempts = 6, Femtoseconds timeout = 200 * MICROSECOND);
    Response send_once(const Bytes& payload, uint8_t operation, uint32_t sequence, uint32_t address,
                       Femtoseconds timeout);

    bool open(uint32_t nonce);
    Response read(uint32_t address, int count = 1);
    Response write(uint32_t address, const std::vector<uint32_t>& words);
    Response write(uint32_t address, uint32_t word) { return write(address, std::vector<uint32_t>{word}); }
    Request next(uint8_t operation, uint32_t address, int count, const std::vector<uint32_t>& words = {});

    uint32_t session = 0;
    uint32_t last_sequence = 0;
    uint32_t nonce = 0;
    uint64_t retries = 0;
    Femtoseconds longest = 0;

private:
    bool matches(const Response& response, uint8_t operation, uint32_t sequence, uint32_t address) const;
    Bench& bench_;
    ReceiveDriver& driver_;
    Endpoint self_;
    Endpoint image_;
    std::deque<Response> inbox_;
};

Response parse_response(const Bytes& payload);
