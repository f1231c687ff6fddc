// Register client of the host
#include "host.h"

#include <cstdio>

#include "checks.h"

namespace {
constexpr uint16_t MAGIC = 0x4147;
}

const char* status_name(int status) {
    switch (status) {
    case STATUS_OK: return "ok";
    case STATUS_BAD_SESSION: return "bad session";
    case STATUS_BAD_SEQUENCE: return "bad sequence";
    case STATUS_BAD_REQUEST: return "bad request";
    case STATUS_BUS_ERROR: return "bus error";
    case STATUS_REFUSED: return "refused";
    case STATUS_BAD_ADDRESS: return "bad address";
    case STATUS_NONE: return "no response";
    default: return "unknown status";
    }
}

Bytes Request::payload() const {
    Bytes bytes;
    put16(bytes, MAGIC);
    bytes.push_back(operation);
    bytes.push_back(count);
    put32(bytes, session);
    put32(bytes, sequence);
    put32(bytes, address);
    for (uint32_t word : words)
        put32(bytes, word);
    return bytes;
}

Response parse_response(const Bytes& payload) {
    Response response;
    if (payload.size() < 16 || get16(payload.data()) != MAGIC)
        return response;
    response.received = true;
    response.operation = payload[2];
    response.status = payload[3];
    response.session = get32(&payload[4]);
    response.sequence = get32(&payload[8]);
    response.address = get32(&payload[12]);
    for (size_t index = 16; index + 4 <= payload.size(); index += 4)
        response.words.push_back(get32(&payload[index]));
    response.payload = payload;
    return response;
}

RegisterClient::RegisterClient(Bench& bench, ReceiveDriver& driver, const Endpoint& self, const Endpoint& image)
    : bench_(bench), driver_(driver), self_(self), image_(image) {}

void RegisterClient::deliver(const Bytes& payload) {
    Response response = parse_response(payload);
    if (!response.received) {
        tally.fail("register response with a bad magic or length (%zu bytes)", payload.size());
        return;
    }
    response.time = bench_.now();
    inbox_.push_back(response);
}

bool RegisterClient::matches(const Response& response, uint8_t operation, uint32_t sequence,
                             uint32_t address) const {
    return response.operation == (operation | 0x80) && response.sequence == sequence && response.address == address;
}

Response RegisterClient::send_once(const Bytes& payload, uint8_t operation, uint32_t sequence, uint32_t address,
                                   Femtoseconds timeout) {
    Femtoseconds sent = bench_.now();
    driver_.send(udp_frame(self_, image_, payload));
    Response found;
    bench_.run_until(
        [&] {
            while (!inbox_.empty()) {
                Response response = inbox_.front();
                inbox_.pop_front();
                if (matches(response, operation, sequence, address)) {
                    found = response;
                    return true;
                }
            }
            return false;
        },
        timeout);
    found.sent = sent;
    found.attempts = 1;
    return found;
}

Response RegisterClient::exchange(const Request& request, int attempts, Femtoseconds timeout) {
    Bytes payload = request.payload();
    Femtoseconds first = bench_.now();
    for (int attempt = 1; attempt <= attempts; attempt++) {
        Response response = send_once(payload, request.operation, request.sequence, request.address, timeout);
        if (response.received) {
            response.sent = first;
            response.attempts = attempt;
            if (response.time - first > longest)
                longest = response.time - first;
            return response;
        }
        retries++;
        std::printf("     retry %d of %s %08x sequence %u after %.1f us\n", attempt,
                    request.operation == READ ? "read" : request.operation == WRITE ? "write" : "open",
                    request.address, request.sequence, to_us(timeout));
    }
    Response none;
    none.sent = first;
    none.attempts = attempts;
    return none;
}

Request RegisterClient::next(uint8_t operation, uint32_t address, int count, const std::vector<uint32_t>& words) {
    Request request;
    request.operation = operation;
    request.count = static_cast<uint8_t>(count);
    request.session = session;
    request.sequence = last_sequence + 1;
    request.address = address;
    request.words = words;
    return request;
}

bool RegisterClient::open(uint32_t new_nonce) {
    Request request;
    request.operation = OPEN;
    request.count = 0;
    request.address = new_nonce;
    Response response = exchange(request);
    if (!response.received || response.status != STATUS_OK)
        return false;
    nonce = new_nonce;
    session = response.session;
    last_sequence = 0;
    return true;
}

Response RegisterClient::read(uint32_t address, int count) {
    Request request = next(READ, address, count);
    Response response = exchange(request);
    if (response.received && response.status != STATUS_BAD_SEQUENCE && response.status != STATUS_BAD_SESSION)
        last_sequence = request.sequence;
    return response;
}

Response RegisterClient::write(uint32_t address, const std::vector<uint32_t>& words) {
    Request request = next(WRITE, address, static_cast<int>(words.size()), words);
    Response response = exchange(request);
    if (response.received && response.status != STATUS_BAD_SEQUENCE && response.status != STATUS_BAD_SESSION)
        last_sequence = request.sequence;
    return response;
}
