// Network unit testbench

#include <algorithm>
#include <cstring>
#include <string>

#include "net_bench.hpp"

// A register-service client that keeps one request in flight
struct Client {
    Bench   &bench;
    Host     host;
    uint32_t session = 0;
    uint32_t sequence = 0;

    Client(Bench &bench_in, Host host_in) : bench(bench_in), host(host_in) {}

    std::optional<RegisterResponse> exchange(const RegisterRequest &request, uint16_t port = 7000,
                                             uint64_t image_mac = IMAGE_MAC, uint32_t image_ip = IMAGE_IP) {
        bench.send(register_frame(host, request, port, image_mac, image_ip));
        auto frame = bench.wait_frame(20000);
        if (!frame)
            return std::nullopt;
        RegisterResponse response = parse_register_response(*frame);
        bench.check(response.valid, "register response is malformed: %s", hex(frame->bytes).c_str());
        bench.check(frame_destination(*frame) == host.mac, "response sent to the wrong MAC address");
        bench.check(frame_source(*frame) == IMAGE_MAC || image_mac != IMAGE_MAC,
                    "response sent from the wrong MAC address");
        bench.check(get32(frame->bytes, 30) == host.ip, "response sent to the wrong IP address");
        bench.check(response.destination_port == host.port, "response sent to port %u", response.destination_port);
        return response;
    }

    bool open(uint32_t nonce) {
        RegisterRequest request;
        request.operation = OPEN;
        request.count = 0;
        request.address = nonce;
        auto response = exchange(request);
        if (!bench.check(response.has_value(), "no answer to open"))
            return false;
        bench.check(response->operation == 0x81 && response->status == 0, "open answered with operation %02x status %u",
                    response->operation, response->status);
        bench.check(response->address == nonce, "open answer does not carry the nonce");
        bench.check(response->session != 0, "open answered with session 0");
        session = response->session;
        sequence = 0;
        return true;
    }

    std::optional<RegisterResponse> read(uint32_t address, uint8_t count) {
        RegisterRequest request;
        request.operation = READ;
        request.count = count;
        request.session = session;
        request.sequence = ++sequence;
        request.address = address;
        return exchange(request);
    }

    std::optional<RegisterResponse> write(uint32_t address, const std::vector<uint32_t> &data) {
        RegisterRequest request;
        request.operation = WRITE;
        request.count = uint8_t(data.size());
        request.session = session;
        request.sequence = ++sequence;
        request.address = address;
        request.data = data;
        return exchange(request);
    }

    uint32_t read_one(uint32_t address) {
        auto response = read(address, 1);
        if (!bench.check(response && response->status == 0 && response->data.size() == 1,
                         "read of 0x%05x failed", address))
            return 0xDEADBEEF;
        return response->data[0];
    }
};

static const Host HOST_A{HOST_MAC, HOST_IP, 40000};
static const Host HOST_B{OTHER_MAC, OTHER_IP, 40001};

static Bytes pattern(size_t length, uint8_t seed) {
    Bytes data(length);
    for (size_t index = 0; index < length; index++)
        data[index] = uint8_t(seed + index * 7 + (index >> 8));
    return data;
}

// ----------------------------------------------------------------------
// ARP
// ----------------------------------------------------------------------

static void check_arp_reply(Bench &bench, const Frame &frame, uint64_t asker_mac, uint32_t asker_ip) {
    const Bytes &bytes = frame.bytes;
    bench.check(frame_destination(frame) == asker_mac, "ARP reply to the wrong MAC");
    bench.check(frame_source(frame) == IMAGE_MAC, "ARP reply from the wrong MAC");
    bench.check(frame_type(frame) == 0x0806, "ARP reply with type %04x", frame_type(frame));
    bench.check(bytes.size() == 60, "ARP reply of %zu bytes before the FCS, expected 60", bytes.size());
    bench.check(get16(bytes, 14) == 1 && get16(bytes, 16) == 0x0800 && bytes[18] == 6 && bytes[19] == 4,
                "ARP reply with a bad hardware or protocol field");
    bench.check(get16(bytes, 20) == 2, "ARP reply with operation %u", get16(bytes, 20));
    bench.check(get48(bytes, 22) == IMAGE_MAC && get32(bytes, 28) == IMAGE_IP, "ARP reply with a bad sender");
    bench.check(get48(bytes, 32) == asker_mac && get32(bytes, 38) == asker_ip, "ARP reply with a bad target");
}

// Bad input: the request asks for another address, so no reply comes
static void test_arp(Bench &bench, bool bad) {
    bench.start();
    printf("  request for the own address\n");
    bench.send(arp_request(HOST_MAC, HOST_IP, bad ? OTHER_IP : IMAGE_IP));
    auto frame = bench.wait_frame();
    if (bench.check(frame.has_value(), "no ARP reply"))
        check_arp_reply(bench, *frame, HOST_MAC, HOST_IP);

    printf("  request for another address\n");
    bench.send(arp_request(HOST_MAC, HOST_IP, OTHER_IP));
    bench.check(bench.quiet(3000), "answered an ARP request for another address");

    printf("  two requests back to back\n");
    bench.send(arp_request(HOST_MAC, HOST_IP, IMAGE_IP));
    bench.send(arp_request(OTHER_MAC, OTHER_IP, IMAGE_IP));
    auto first = bench.wait_frame();
    auto second = bench.wait_frame();
    if (bench.check(first && second, "missing ARP reply to back-to-back requests")) {
        check_arp_reply(bench, *first, HOST_MAC, HOST_IP);
        check_arp_reply(bench, *second, OTHER_MAC, OTHER_IP);
    }
    bench.check(bench.dut->link_seen, "link_seen not set after good frames");
}

// ----------------------------------------------------------------------
// ICMP echo
// ----------------------------------------------------------------------

static void check_echo_reply(Bench &bench, const Frame &frame, uint16_t identifier, uint16_t sequence,
                             const Bytes &data) {
    bench.check(frame_destination(frame) == HOST_MAC && frame_source(frame) == IMAGE_MAC, "echo reply MAC addresses");
    if (!bench.check(ipv4_header_ok(frame), "echo reply with a bad IPv4 header"))
        return;
    bench.check(frame.bytes[23] == 1, "echo reply protocol %u", frame.bytes[23]);
    bench.check(get32(frame.bytes, 26) == IMAGE_IP && get32(frame.bytes, 30) == HOST_IP, "echo reply IP addresses");
    bench.check((get16(frame.bytes, 20) & 0x3FFF) == 0, "echo reply fragmented");
    Bytes message = ipv4_payload(frame);
    if (!bench.check(message.size() == 8 + data.size(), "echo reply of %zu bytes, expected %zu", message.size(),
                     8 + data.size()))
        return;
    bench.check(message[0] == 0 && message[1] == 0, "echo reply type %u code %u", message[0], message[1]);
    bench.check(ones_sum(message.data(), message.size()) == 0xFFFF, "echo reply ICMP checksum");
    bench.check(get16(message, 4) == identifier && get16(message, 6) == sequence, "echo reply identifier or sequence");
    bench.check(Bytes(message.begin() + 8, message.end()) == data, "echo reply data differ");
    size_t expected_size = std::max<size_t>(60, 14 + 28 + data.size());
    bench.check(frame.bytes.size() == expected_size, "echo reply frame %zu bytes, expected %zu", frame.bytes.size(),
                expected_size);
}

// Bad input: the largest request carries a bad IPv4 header checksum
static void test_icmp(Bench &bench, bool bad) {
    bench.start();
    const size_t sizes[] = {0, 1, 56, 1000, 1472};
    uint16_t sequence = 1;
    for (size_t size : sizes) {
        printf("  echo with %zu data bytes\n", size);
        Bytes data = pattern(size, uint8_t(size));
        Ipv4Options options;
        options.bad_checksum = bad && size == 1472;
        bench.send(echo_request(HOST_MAC, HOST_IP, 0x4242, sequence, data, options));
        auto frame = bench.wait_frame();
        if (bench.check(frame.has_value(), "no echo reply for %zu bytes", size))
            check_echo_reply(bench, *frame, 0x4242, sequence, data);
        sequence++;
    }

    printf("  echo requests that must be dropped\n");
    Ipv4Options options;
    options.bad_checksum = true;
    bench.send(echo_request(HOST_MAC, HOST_IP, 1, 1, pattern(20, 1), options));
    options = Ipv4Options();
    options.header_words = 6;
    bench.send(echo_request(HOST_MAC, HOST_IP, 1, 2, pattern(20, 2), options));
    options = Ipv4Options();
    options.flags_offset = 0x2000;
    bench.send(echo_request(HOST_MAC, HOST_IP, 1, 3, pattern(20, 3), options));
    options = Ipv4Options();
    options.flags_offset = 0x0010;
    bench.send(echo_request(HOST_MAC, HOST_IP, 1, 4, pattern(20, 4), options));
    bench.send(echo_request(HOST_MAC, HOST_IP, 1, 5, pattern(20, 5), Ipv4Options(), IMAGE_MAC, OTHER_IP));
    bench.send(echo_request(HOST_MAC, HOST_IP, 1, 6, pattern(20, 6), Ipv4Options(), OTHER_MAC, IMAGE_IP));
    options = Ipv4Options();
    options.total_length_delta = 8;
    bench.send(echo_request(HOST_MAC, HOST_IP, 1, 7, pattern(20, 7), options));
    bench.check(bench.quiet(5000), "answered an echo request that must be dropped");

    printf("  echo request of 1473 data bytes, a 1519-byte frame\n");
    bench.send(echo_request(HOST_MAC, HOST_IP, 1, 8, pattern(1473, 8)));
    bench.check(bench.quiet(5000), "answered a frame longer than 1518 bytes");

    printf("  three echo requests back to back\n");
    for (uint16_t index = 0; index < 3; index++)
        bench.send(echo_request(HOST_MAC, HOST_IP, 7, uint16_t(100 + index), pattern(300, uint8_t(index))));
    for (uint16_t index = 0; index < 3; index++) {
        auto frame = bench.wait_frame();
        if (bench.check(frame.has_value(), "missing echo reply %u", index))
            check_echo_reply(bench, *frame, 7, uint16_t(100 + index), pattern(300, uint8_t(index)));
    }
}

// ----------------------------------------------------------------------
// Received frames that must be dropped
// ----------------------------------------------------------------------

// Bad input: the frame with a corrupted FCS is sent intact
static void test_bad_fcs(Bench &bench, bool bad) {
    bench.start();
    bench.check(!bench.dut->link_seen, "link_seen set before any frame");
    Bytes frame = arp_request(HOST_MAC, HOST_IP, IMAGE_IP);
    Bytes broken = frame;
    if (!bad)
        broken[broken.size() - 1] ^= 0x01;
    printf("  request with a bad FCS\n");
    bench.send(broken);
    bench.check(bench.quiet(3000), "answered a frame with a bad FCS");
    bench.check(!bench.dut->link_seen, "link_seen set by a bad frame");
    printf("  request with a corrupted data byte\n");
    broken = frame;
    broken[30] ^= 0x40;
    bench.send(broken);
    bench.check(bench.quiet(3000), "answered a frame with a corrupted byte");
    printf("  request with RX_ER inside the frame\n");
    SendOptions options;
    options.error_at = 20;
    bench.send(frame, options);
    bench.check(bench.quiet(3000), "answered a frame with RX_ER");
    printf("  good request\n");
    bench.send(frame);
    auto reply = bench.wait_frame();
    if (bench.check(reply.has_value(), "no reply to a good frame after bad ones"))
        check_arp_reply(bench, *reply, HOST_MAC, HOST_IP);
    bench.check(bench.dut->link_seen, "link_seen not set");
}

// Bad input: the cut-off frame is sent whole
static void test_cut_frame(Bench &bench, bool bad) {
    bench.start();
    Bytes frame = echo_request(HOST_MAC, HOST_IP, 9, 1, pattern(200, 9));

    printf("  frame cut off by the end of RX_CTL\n");
    SendOptions options;
    options.cut_after = bad ? -1 : 150;
    bench.send(frame, options);
    bench.check(bench.quiet(3000), "answered a frame cut off by RX_CTL");

    printf("  frame cut off by a lost receive clock, then a good one\n");
    options = SendOptions();
    options.stop_after = 120;
    options.stop_ps = 5000000;
    bench.send(frame, options);
    bench.send(echo_request(HOST_MAC, HOST_IP, 9, 2, pattern(64, 2)));
    auto reply = bench.wait_frame(20000);
    if (bench.check(reply.has_value(), "no reply to the good frame after a lost clock"))
        check_echo_reply(bench, *reply, 9, 2, pattern(64, 2));
    bench.check(bench.quiet(3000), "answered the frame cut off by a lost clock");

    printf("  frame cut off by an rx reset, then a good one\n");
    bench.send(frame);
    bench.run_until([&] { return bench.rx_symbols.size() < frame.size() - 100; }, 10000);
    bench.assert_reset("rx");
    bench.run_ps(200000);
    bench.rx_symbols.clear();
    bench.release_reset("rx");
    bench.run_sys(20);
    bench.send(echo_request(HOST_MAC, HOST_IP, 9, 3, pattern(64, 3)));
    reply = bench.wait_frame(20000);
    if (bench.check(reply.has_value(), "no reply after the rx reset"))
        check_echo_reply(bench, *reply, 9, 3, pattern(64, 3));
    bench.check(bench.quiet(3000), "answered the frame cut off by the rx reset");

    printf("  frame longer than 1518 bytes\n");
    Bytes long_frame = ethernet(IMAGE_MAC, HOST_MAC, 0x0800, Bytes(1505, 0x11));
    bench.send(long_frame);
    bench.send(arp_request(HOST_MAC, HOST_IP, IMAGE_IP));
    reply = bench.wait_frame();
    if (bench.check(reply.has_value(), "no ARP reply after the long frame"))
        check_arp_reply(bench, *reply, HOST_MAC, HOST_IP);
}

// ----------------------------------------------------------------------
// Register access
// ----------------------------------------------------------------------

// Bad input: the first read goes to the capture port, which is dropped
static void test_registers(Bench &bench, bool bad) {
    bench.start();
    Client client(bench, HOST_A);
    printf("  open\n");
    if (!client.open(0x11223344))
        return;

    printf("  read the identification registers\n");
    RegisterRequest request;
    request.operation = READ;
    request.count = 2;
    request.session = client.session;
    request.sequence = ++client.sequence;
    request.address = 0;
    auto response = client.exchange(request, bad ? 7001 : 7000);
    if (bench.check(response.has_value(), "no answer to the read")) {
        bench.check(response->operation == 0x82 && response->status == 0, "read answered %02x status %u",
                    response->operation, response->status);
        bench.check(response->data.size() == 2 && response->data[0] == 0x414E4953 && response->data[1] == 0x00010000,
                    "ID or VERSION wrong");
    }
    if (bad)
        return;

    printf("  requests to the capture port are dropped\n");
    RegisterRequest capture = request;
    capture.sequence = client.sequence + 1;
    bench.send(register_frame(HOST_A, capture, 7001));
    bench.check(bench.quiet(3000), "request to port 7001 answered");

    printf("  a stray request right behind a read leaves the read's response alone\n");
    RegisterRequest first = request;
    first.sequence = ++client.sequence;
    RegisterRequest stray;
    stray.operation = WRITE;
    stray.count = 1;
    stray.session = 0x0BADF00D;
    stray.sequence = 0x77777777;
    stray.address = 0x0100;
    stray.data = {0x12345678};
    bench.send(register_frame(HOST_A, first));
    bench.send(register_frame(HOST_A, stray, 7000, IMAGE_MAC, IMAGE_IP ^ 1));
    auto first_frame = bench.wait_frame(20000);
    if (bench.check(first_frame.has_value(), "no answer to the read ahead of the stray request")) {
        RegisterResponse answer = parse_register_response(*first_frame);
        bench.check(answer.valid && answer.operation == 0x82 && answer.status == 0 && answer.session == client.session
                        && answer.sequence == first.sequence && answer.address == 0 && answer.data.size() == 2
                        && answer.data[0] == 0x414E4953,
                    "response changed by the request behind it: %s", hex(first_frame->bytes).c_str());
    }
    bench.check(bench.quiet(3000), "stray request answered");

    printf("  read the status registers\n");
    response = client.read(0x0008, 6);
    if (bench.check(response && response->status == 0 && response->data.size() == 6, "status burst failed")) {
        bench.check(response->data[0] == 0xB, "STATUS reads %08x", response->data[0]);
        bench.check(response->data[1] == 0x1234, "RESTART_COUNT reads %08x", response->data[1]);
        bench.check(response->data[2] == 5, "FAULT_CAUSE reads %08x", response->data[2]);
        bench.check(response->data[3] == 0 && response->data[4] == 0, "measurement counters not 0");
        bench.check(response->data[5] == 134, "EDGE_COUNT reads %08x", response->data[5]);
    }

    printf("  write and read the stream registers\n");
    response = client.write(0x010C, {0xC0A80A63, 0xFFFF1234, 0x56789ABC, 0x7FFF2222});
    bench.check(response && response->status == 0 && response->operation == 0x83 && response->data.empty(),
                "stream register write failed");
    response = client.read(0x0100, 7);
    if (bench.check(response && response->status == 0 && response->data.size() == 7, "address burst failed")) {
        const uint32_t expected[] = {0x0241, 0x4E495301, 0xC0A80A02, 0xC0A80A63, 0x1234, 0x56789ABC, 0x2222};
        for (int index = 0; index < 7; index++)
            bench.check(response->data[index] == expected[index], "register 0x%03x reads %08x, expected %08x",
                        0x100 + 4 * index, response->data[index], expected[index]);
    }

    printf("  burst of 32 words to the correlator and back\n");
    std::vector<uint32_t> words;
    for (uint32_t index = 0; index < 32; index++)
        words.push_back(0xA5000000u + index * 0x01010101u);
    response = client.write(0x11000, words);
    bench.check(response && response->status == 0, "corr burst write failed");
    response = client.read(0x11000, 32);
    if (bench.check(response && response->status == 0 && response->data.size() == 32, "corr burst read failed"))
        bench.check(response->data == words, "corr burst read back differs");
    bench.check(bench.corr_registers.size() == 32 && bench.corr_registers[0x1000] == words[0] &&
                    bench.corr_registers[0x107C] == words[31], "corr slave did not see the burst at its addresses");

    printf("  burst that runs into a missing register\n");
    response = client.read(0x0014, 5);
    if (bench.check(response.has_value(), "no answer")) {
        bench.check(response->status == 6, "burst into a hole answered status %u", response->status);
        bench.check(response->data.size() == 3, "burst into a hole returned %zu words, expected 3",
                    response->data.size());
    }

    printf("  write to a read-only register\n");
    response = client.write(0x0000, {1});
    bench.check(response && response->status == 5, "write to ID not refused");
    bench.check(client.read_one(0) == 0x414E4953, "ID changed");

    printf("  refused corr register stops a write burst\n");
    bench.corr_refused.insert(0x0208);
    size_t before = bench.corr_log.size();
    response = client.write(0x10200, {1, 2, 3, 4});
    bench.check(response && response->status == 5, "refused word not reported");
    bench.check(bench.corr_log.size() - before == 3, "burst went on after the refused word");

    printf("  unaligned, unmapped and sdram addresses\n");
    response = client.read(0x0102, 1);
    bench.check(response && response->status == 6, "unaligned address not bad address");
    response = client.read(0x30000, 1);
    bench.check(response && response->status == 6, "unmapped address not bad address");
    response = client.read(0x20000, 1);
    bench.check(response && response->status == 4 && response->data.empty(), "sdram in reset not bus error");
    bench.check(bench.sdram_log.empty(), "sdram access started while its domain is in reset");

    printf("  malformed requests\n");
    struct Malformed {
        uint8_t operation;
        uint8_t count;
        int     data_words;
        int     extra;
    } cases[] = {{READ, 0, 0, 0}, {READ, 33, 0, 0}, {WRITE, 2, 1, 0}, {WRITE, 1, 1, 2}, {4, 1, 0, 0},
                 {READ, 1, 0, 4}, {OPEN, 1, 0, 0}};
    for (const Malformed &item : cases) {
        RegisterRequest malformed;
        malformed.operation = item.operation;
        malformed.count = item.count;
        malformed.session = client.session;
        malformed.sequence = client.sequence + 1;
        malformed.address = 0x010C;
        malformed.data.assign(item.data_words, 0x99999999);
        malformed.extra_bytes = item.extra;
        response = client.exchange(malformed);
        bench.check(response && response->status == 3, "operation %u count %u not answered bad request",
                    item.operation, item.count);
    }
    bench.check(client.read_one(0x010C) == 0xC0A80A63, "a malformed write changed STREAM_IP");

    printf("  new own address takes effect with the response to its write\n");
    response = client.write(0x0108, {0xC0A80A07});
    bench.check(response && response->source_ip == 0xC0A80A07, "write response not sent from the new address");
    bench.send(arp_request(HOST_MAC, HOST_IP, IMAGE_IP));
    bench.check(bench.quiet(3000), "ARP for the old address answered");
    bench.send(arp_request(HOST_MAC, HOST_IP, 0xC0A80A07));
    auto reply = bench.wait_frame();
    bench.check(reply && get32(reply->bytes, 28) == 0xC0A80A07, "ARP for the new address not answered");
}

// ----------------------------------------------------------------------
// Sessions and replay
// ----------------------------------------------------------------------

static RegisterRequest make_write(const Client &client, uint32_t sequence, uint32_t address, uint32_t value) {
    RegisterRequest request;
    request.operation = WRITE;
    request.count = 1;
    request.session = client.session;
    request.sequence = sequence;
    request.address = address;
    request.data = {value};
    return request;
}

// Bad input: the retry of request 1 is sent with sequence number 2, so it executes
static void test_session_replay(Bench &bench, bool bad) {
    bench.start();
    Client client(bench, HOST_A);
    printf("  open, and a retried open keeps the session\n");
    client.open(0xCAFE0001);
    uint32_t first = client.session;
    client.open(0xCAFE0001);
    bench.check(client.session == first, "retried open changed the session");

    printf("  write, then a retry with a different body is answered from the store\n");
    auto response = client.exchange(make_write(client, 1, 0x010C, 0x11111111));
    bench.check(response && response->status == 0, "first write failed");
    response = client.exchange(make_write(client, bad ? 2 : 1, 0x010C, 0x22222222));
    bench.check(response && response->status == 0 && response->sequence == 1 && response->operation == 0x83,
                "retry not answered with the stored response");
    client.sequence = 1;
    bench.check(client.read_one(0x010C) == 0x11111111, "retry executed again");

    printf("  a read retry returns the stored data, not the current value\n");
    auto stored = client.read(0x010C, 1);
    RegisterRequest retry;
    retry.operation = READ;
    retry.count = 1;
    retry.session = client.session;
    retry.sequence = client.sequence;
    retry.address = 0x010C;
    Client other(bench, HOST_A);
    other.session = client.session;
    other.sequence = client.sequence;
    other.write(0x010C, {0x33333333});
    client.sequence = other.sequence;
    retry.sequence = client.sequence;
    response = client.exchange(retry);
    bench.check(response && response->status == 0 && response->data.size() == 0 && response->operation == 0x83,
                "retry of the write did not return its stored response");
    bench.check(stored && stored->data.size() == 1 && stored->data[0] == 0x11111111, "stored read data wrong");

    printf("  bad sequence names the expected number\n");
    response = client.exchange(make_write(client, client.sequence + 2, 0x010C, 0x44444444));
    bench.check(response && response->status == 2 && response->data.size() == 1 &&
                    response->data[0] == client.sequence + 1, "bad sequence not reported with the expected number");
    response = client.exchange(make_write(client, client.sequence - 1, 0x010C, 0x44444444));
    bench.check(response && response->status == 2, "old sequence number not refused");
    bench.check(client.read_one(0x010C) == 0x33333333, "a refused request executed");

    printf("  bad session and wrong port\n");
    RegisterRequest wrong = make_write(client, client.sequence + 1, 0x010C, 0x55555555);
    wrong.session ^= 0x00010000;
    response = client.exchange(wrong);
    bench.check(response && response->status == 1, "wrong session not refused");
    Client moved(bench, Host{HOST_MAC, HOST_IP, 40005});
    moved.session = client.session;
    moved.sequence = client.sequence;
    response = moved.write(0x010C, {0x55555555});
    bench.check(response && response->status == 1, "request from another port not refused");
    bench.check(client.read_one(0x010C) == 0x33333333, "a request of a bad session executed");

    printf("  sys reset empties the session\n");
    bench.assert_reset("sys");
    bench.run_ps(100000);
    bench.release_reset("sys");
    bench.run_sys(100);
    response = client.exchange(make_write(client, client.sequence + 1, 0x010C, 0x66666666));
    bench.check(response && response->status == 1, "request after a sys reset not refused as bad session");
    response = client.exchange(make_write(client, client.sequence, 0x010C, 0x66666666));
    bench.check(response && response->status == 1, "retry after a sys reset not refused as bad session");
    Client fresh(bench, HOST_A);
    fresh.open(0xCAFE0002);
    bench.check(fresh.session != first, "session number repeated after a reset");
    bench.check(fresh.read_one(0x010C) == 0, "sys reset did not clear STREAM_IP");
}

static size_t executions_at(Bench &bench, uint32_t address) {
    size_t count = 0;
    for (const Access &access : bench.corr_log)
        count += access.write && access.address == address;
    return count;
}

// Model counterexample old_rule_restart.
// Bad input: the restarted host reuses its old nonce, so it rejoins the old session and its request 1 is replayed
static void test_restarted_host(Bench &bench, bool bad) {
    bench.start();
    Client client(bench, HOST_A);
    client.open(0x00000A01);
    auto response = client.exchange(make_write(client, 1, 0x10100, 0x12340001));
    bench.check(response && response->status == 0, "write before the restart failed");

    printf("  host restarts on the same port and sends request 1 with the same body\n");
    Client restarted(bench, HOST_A);
    restarted.open(bad ? 0x00000A01 : 0x00000A02);
    bench.check(restarted.session != client.session, "restarted host kept the old session");
    response = restarted.exchange(make_write(restarted, 1, 0x10100, 0x12340001));
    restarted.sequence = 1;
    bench.check(response && response->status == 0, "request 1 of the restarted host failed");
    bench.check(executions_at(bench, 0x0100) == 2, "request 1 of the restarted host executed %zu times in all, expected 2",
                executions_at(bench, 0x0100));

    printf("  the old session is gone\n");
    response = client.exchange(make_write(client, 2, 0x10100, 0x12340003));
    bench.check(response && response->status == 1, "old session still accepted");
    bench.check(executions_at(bench, 0x0100) == 2, "request of the old session executed");
}

// Model counterexample old_rule_reset.
// Bad input: the retry goes out before the reset, so it is answered from the store
static void test_retry_across_reset(Bench &bench, bool bad) {
    bench.start();
    Client client(bench, HOST_A);
    client.open(0x0000BEE5);
    RegisterRequest write = make_write(client, 1, 0x10104, 0x00000777);
    auto response = client.exchange(write);
    bench.check(response && response->status == 0, "request 1 failed");
    if (!bad) {
        printf("  sys reset, then the retry of request 1\n");
        bench.assert_reset("sys");
        bench.run_ps(80000);
        bench.release_reset("sys");
        bench.run_sys(100);
    }
    response = client.exchange(write);
    bench.check(response && response->status == 1, "retry across a reset not answered with bad session");
    bench.check(executions_at(bench, 0x0104) == 1, "retry across a reset executed again");
}

// Model counterexample session_reuse.
// Bad input: the retry after the reset carries the new session number, as if the old number had come back
static void test_session_after_reset(Bench &bench, bool bad) {
    bench.start();
    Client client(bench, HOST_A);
    client.open(0x5E550001);
    uint32_t before = client.session;
    RegisterRequest write = make_write(client, 1, 0x10108, 0x00000888);
    auto response = client.exchange(write);
    bench.check(response && response->status == 0, "request 1 failed");

    printf("  sys reset, then an open with another nonce from the same port\n");
    bench.assert_reset("sys");
    bench.run_ps(80000);
    bench.release_reset("sys");
    bench.run_sys(100);
    Client reopened(bench, HOST_A);
    reopened.open(0x5E550002);
    bench.check(reopened.session != before, "session number %08x repeated after the reset", before);
    if (bad)
        write.session = reopened.session;
    response = client.exchange(write);
    bench.check(response && response->status == 1, "retry of the earlier request not answered with bad session");
    bench.check(executions_at(bench, 0x0108) == 1, "retry of the earlier request executed again");
}

// Model counterexample open_ok_without_nonce.
// Bad input: the second open carries a new nonce, so it gets another session
static void test_repeated_open(Bench &bench, bool bad) {
    bench.start();
    Client client(bench, HOST_A);
    printf("  open, and the same open again\n");
    client.open(0x0A0A0001);
    uint32_t first = client.session;
    auto response = client.exchange(make_write(client, 1, 0x10110, 0x00000999));
    bench.check(response && response->status == 0, "request 1 failed");
    RegisterRequest open;
    open.operation = OPEN;
    open.count = 0;
    open.address = bad ? 0x0A0A0003 : 0x0A0A0001;
    response = client.exchange(open);
    bench.check(response && response->status == 0 && response->session == first && response->address == 0x0A0A0001,
                "repeated open did not return the same session and its nonce");
    printf("  the session survives the repeated open\n");
    response = client.exchange(make_write(client, 1, 0x10110, 0x00000999));
    bench.check(response && response->status == 0 && response->sequence == 1, "retry after a repeated open not replayed");
    bench.check(executions_at(bench, 0x0110) == 1, "request executed again after a repeated open");

    printf("  an open with a new nonce from the same port\n");
    open.address = 0x0A0A0002;
    response = client.exchange(open);
    bench.check(response && response->status == 0 && response->session != first && response->address == 0x0A0A0002,
                "open with a new nonce did not return a new session and the new nonce");
}

// Model counterexample write_across_sessions.
// Bad input: the host skips the new open and sends the write again in the old session
static void test_outstanding_at_reset(Bench &bench, bool bad) {
    bench.start();
    Client client(bench, HOST_A);
    client.open(0x0DD00001);
    RegisterRequest write = make_write(client, 1, 0x10114, 0x00000AAA);
    printf("  write executed, its response lost, then a sys reset\n");
    bench.send(register_frame(HOST_A, write));
    bench.wait_frame();
    bench.assert_reset("sys");
    bench.run_ps(80000);
    bench.release_reset("sys");
    bench.run_sys(100);
    auto response = client.exchange(write);
    bench.check(response && response->status == 1, "retry after the reset not answered with bad session");
    bench.check(executions_at(bench, 0x0114) == 1, "retry after the reset executed");
    printf("  the host opens again and sends the write as request 1\n");
    if (!bad)
        client.open(0x0DD00002);
    RegisterRequest again = make_write(client, 1, 0x10114, 0x00000AAA);
    response = client.exchange(again);
    bench.check(response && response->status == 0, "write in the new session refused");
    bench.check(executions_at(bench, 0x0114) == 2, "write in the new session executed %zu times in all, expected 2",
                executions_at(bench, 0x0114));
}

// Model counterexample host_without_reopen, session takeover.
// Bad input: host A opens last, so host B keeps being refused
static void test_two_hosts(Bench &bench, bool bad) {
    bench.start();
    Client host_a(bench, HOST_A);
    Client host_b(bench, HOST_B);
    printf("  A opens, then B opens\n");
    host_a.open(0x0000AAAA);
    host_b.open(0x0000BBBB);
    if (bad)
        host_a.open(0x0000AAAB);
    bench.check(host_a.session != host_b.session, "both hosts got the same session");
    auto response = host_a.write(0x010C, {0xAAAA0001});
    bench.check(response && response->status == 1, "A not refused after B opened");
    for (int retry = 0; retry < 3; retry++) {
        response = host_a.exchange(make_write(host_a, host_a.sequence, 0x010C, 0xAAAA0001));
        bench.check(response && response->status == 1, "A's retry %d not refused before it opens again", retry);
    }
    response = host_b.write(0x010C, {0xBBBB0001});
    bench.check(response && response->status == 0, "B refused although it opened last");
    bench.check(host_b.read_one(0x010C) == 0xBBBB0001, "B's write not executed");
    printf("  A reopens and takes over\n");
    host_a.open(0x0000AAAC);
    response = host_a.write(0x010C, {0xAAAA0002});
    bench.check(response && response->status == 0, "A refused after reopening");
    response = host_b.write(0x010C, {0xBBBB0002});
    bench.check(response && response->status == 1, "B not refused after A reopened");
    bench.check(host_a.read_one(0x010C) == 0xAAAA0002, "register holds the wrong host's value");
}

// Model counterexample old_rule_duplicate.
// Bad input: the delayed duplicate carries sequence number 3, so it executes
static void test_duplicated_request(Bench &bench, bool bad) {
    bench.start();
    Client client(bench, HOST_A);
    client.open(0x00D00D00);
    RegisterRequest first = make_write(client, 1, 0x010C, 0x0000F001);
    auto response = client.exchange(first);
    bench.check(response && response->status == 0, "request 1 failed");
    response = client.exchange(make_write(client, 2, 0x010C, 0x0000F002));
    bench.check(response && response->status == 0, "request 2 failed");
    printf("  delayed duplicate of request 1 arrives after request 2\n");
    if (bad)
        first.sequence = 3;
    response = client.exchange(first);
    bench.check(response && response->status == 2, "duplicate of request 1 not refused as bad sequence");
    client.sequence = bad ? 3 : 2;
    bench.check(client.read_one(0x010C) == 0x0000F002, "duplicate of request 1 executed again");
}

// ----------------------------------------------------------------------
// Bridge into the corr and sdram domains
// ----------------------------------------------------------------------

// Bad input: the corr reset is not asserted while the slave hangs
static void test_bridge_resets(Bench &bench, bool bad) {
    bench.start();
    Client client(bench, HOST_A);
    client.open(0x0B0B0B0B);

    printf("  corr domain in reset answers bus error without starting\n");
    bench.assert_reset("corr");
    bench.run_sys(10);
    size_t before = bench.corr_log.size();
    auto response = client.read(0x10000, 1);
    bench.check(response && response->status == 4, "access to a corr domain in reset not bus error");
    bench.check(bench.corr_log.size() == before, "access started while the corr domain is in reset");
    bench.release_reset("corr");
    bench.run_sys(20);

    printf("  corr reset asserts during an access\n");
    bench.corr_hang = true;
    RegisterRequest write = make_write(client, ++client.sequence, 0x10040, 0x0000BEEF);
    bench.send(register_frame(HOST_A, write));
    bench.run_until([&] { return bench.dut->corr_bus_valid; }, 5000);
    bench.run_sys(50);
    if (!bad)
        bench.assert_reset("corr");
    auto frame = bench.wait_frame(3000);
    if (bench.check(frame.has_value(), "access that lost its target never ended")) {
        RegisterResponse answer = parse_register_response(*frame);
        bench.check(answer.status == 4, "reset during an access answered status %u", answer.status);
    }
    bench.corr_hang = false;
    bench.run_sys(100);
    bench.release_reset("corr");
    bench.run_sys(200);
    bench.check(bench.corr_registers.count(0x0040) == 0, "access executed after the corr reset was released");

    printf("  access right after the corr reset ends\n");
    bench.assert_reset("corr");
    bench.run_sys(20);
    bench.release_reset("corr");
    bench.run_sys(1);
    response = client.write(0x10044, {0x0000CAFE});
    bench.check(response && response->status == 0, "access right after the corr reset answered status %u",
                response ? response->status : 99);
    bench.check(bench.corr_registers.count(0x0044) && bench.corr_registers[0x0044] == 0x0000CAFE,
                "access right after the corr reset not executed");

    printf("  sys reset during a corr access, then an access right after\n");
    bench.corr_latency = 40;
    bench.send(register_frame(HOST_A, make_write(client, ++client.sequence, 0x10048, 0x0000D00D)));
    bench.run_until([&] { return bench.dut->corr_bus_valid; }, 5000);
    bench.assert_reset("sys");
    bench.run_ps(30000);
    bench.release_reset("sys");
    bench.run_sys(2);
    Client again(bench, HOST_A);
    again.open(0x0C0C0C0C);
    response = again.read(0x10048, 1);
    bench.check(response && response->status == 0 && response->data.size() == 1 && response->data[0] == 0x0000D00D,
                "corr read after a sys reset returned a stale or wrong answer");
    bench.corr_latency = 2;
}

// ----------------------------------------------------------------------
// Measurement stream
// ----------------------------------------------------------------------

static Bytes make_record(int estimator, int number) {
    Bytes record(RECORD_BYTES);
    for (int index = 0; index < RECORD_BYTES; index++)
        record[index] = uint8_t(estimator * 64 + number * 5 + index * 3);
    record[0] = 2;
    record[1] = uint8_t(estimator * 12 + number % 12);
    return record;
}

struct Datagram {
    bool     valid = false;
    uint16_t sequence = 0;
    uint16_t drops = 0;
    Bytes    record;
};

static Datagram check_datagram(Bench &bench, const Frame &frame) {
    Datagram datagram;
    bench.check(frame_destination(frame) == 0x0A0B0C0D0E0Full && frame_source(frame) == IMAGE_MAC,
                "measurement datagram MAC addresses");
    if (!bench.check(ipv4_header_ok(frame) && frame.bytes[23] == 17, "measurement datagram IPv4 header"))
        return datagram;
    bench.check(get32(frame.bytes, 26) == IMAGE_IP && get32(frame.bytes, 30) == 0xC0A80A63,
                "measurement datagram IP addresses");
    Bytes segment = ipv4_payload(frame);
    size_t udp_length = 8 + 8 + RECORD_BYTES;
    if (!bench.check(segment.size() == udp_length && get16(segment, 0) == 7002 && get16(segment, 2) == 0x2222 &&
                         get16(segment, 4) == udp_length && get16(segment, 6) == 0,
                     "measurement datagram UDP header (%zu bytes of UDP, expected %zu)", segment.size(),
                     udp_length))
        return datagram;
    bench.check(get16(segment, 8) == 0x4D53 && get16(segment, 14) == 0, "measurement datagram magic");
    datagram.valid = true;
    datagram.sequence = uint16_t(get16(segment, 10));
    datagram.drops = uint16_t(get16(segment, 12));
    datagram.record.assign(segment.begin() + 16, segment.end());
    return datagram;
}

static void enable_stream(Client &client, bool enable) {
    auto response = client.write(0x010C, {0xC0A80A63, 0x0A0B, 0x0C0D0E0F, (enable ? 0x80000000u : 0u) | 0x2222});
    client.bench.check(response && response->status == 0, "stream setup failed");
}

// Bad input: the stream stays disabled, so no datagram leaves
static void test_measurement(Bench &bench, bool bad) {
    bench.start();
    Client client(bench, HOST_A);
    client.open(0x5EED0001);

    printf("  stream disabled: records are read and discarded\n");
    for (int estimator = 0; estimator < 4; estimator++)
        for (int number = 0; number < 6; number++) {
            bench.inject_record(estimator, make_record(estimator, number));
            bench.run_sys(40);
        }
    bench.check(bench.quiet(3000), "datagram sent while the stream is disabled");
    bench.check(client.read_one(0x0014) == 0, "records dropped while the stream is disabled");

    printf("  records of all four estimators at once\n");
    enable_stream(client, !bad);
    for (int estimator = 0; estimator < 4; estimator++)
        bench.inject_record(estimator, make_record(estimator, 10));
    bench.run_sys(1);
    int seen[4] = {0, 0, 0, 0};
    for (int index = 0; index < 4; index++) {
        auto frame = bench.wait_frame(3000);
        if (!bench.check(frame.has_value(), "measurement datagram %d missing", index))
            break;
        Datagram datagram = check_datagram(bench, *frame);
        bench.check(datagram.sequence == index, "frame sequence %u, expected %d", datagram.sequence, index);
        bench.check(datagram.drops == 0, "drops field %u", datagram.drops);
        int estimator = datagram.record.empty() ? -1 : datagram.record[1] / 12;
        if (bench.check(estimator >= 0 && estimator < 4, "record from an unknown estimator")) {
            seen[estimator]++;
            bench.check(datagram.record == make_record(estimator, 10), "record of estimator %d differs", estimator);
        }
    }
    bench.check(seen[0] == 1 && seen[1] == 1 && seen[2] == 1 && seen[3] == 1, "records not one per estimator");
    bench.check(client.read_one(0x0018) == 4, "MEASUREMENT_FRAMES not 4");

    printf("  round robin among estimators with queued records\n");
    for (int number = 0; number < 3; number++)
        for (int estimator = 0; estimator < 4; estimator++)
            bench.inject_record(estimator, make_record(estimator, 20 + number)), bench.run_sys(40);
    int last = -1;
    for (int index = 0; index < 12; index++) {
        auto frame = bench.wait_frame(3000);
        if (!bench.check(frame.has_value(), "queued datagram %d missing", index))
            break;
        Datagram datagram = check_datagram(bench, *frame);
        int estimator = datagram.record[1] / 12;
        if (last >= 0 && index > 1)
            bench.check(estimator != last, "estimator %d sent twice in a row with others waiting", estimator);
        last = estimator;
    }

    printf("  records arriving behind a long frame are dropped when the FIFO is full\n");
    bench.send(echo_request(HOST_MAC, HOST_IP, 3, 3, pattern(1472, 3)));
    bench.run_until([&] { return bench.tx_active; }, 20000);
    for (int number = 0; number < 6; number++) {
        bench.inject_record(0, make_record(0, 30 + number));
        bench.run_sys(40);
    }
    auto echo = bench.wait_frame(5000);
    bench.check(echo && echo->bytes.size() > 1400, "echo reply missing");
    for (int index = 0; index < 4; index++) {
        auto frame = bench.wait_frame(3000);
        if (!bench.check(frame.has_value(), "datagram %d after the echo missing", index))
            break;
        if (index == 0)
            bench.check(frame->gap_before < 64, "first datagram waited %d byte times after the echo",
                        frame->gap_before);
        Datagram datagram = check_datagram(bench, *frame);
        bench.check(datagram.record == make_record(0, 30 + index), "datagram %d carries the wrong record", index);
        bench.check(datagram.drops == 2, "drops field %u, expected 2", datagram.drops);
    }
    bench.check(bench.quiet(2000), "more than four records survived a full FIFO");
    bench.check(client.read_one(0x0014) == 2, "MEASUREMENT_DROPS not 2");
}

// Bad input: two records of one estimator two clocks apart, which the queue's assertion flags
static void test_record_spacing(Bench &bench, bool bad) {
    bench.start();
    Client client(bench, HOST_A);
    client.open(0x5EED0002);
    enable_stream(client, true);
    printf("  two records of estimator 2, %s apart\n", bad ? "two clocks" : "100 clocks");
    bench.inject_record(2, make_record(2, 40));
    bench.run_sys(bad ? 2 : 100);
    bench.inject_record(2, make_record(2, 41));
    for (int index = 0; index < 2; index++) {
        auto frame = bench.wait_frame(3000);
        if (bench.check(frame.has_value(), "datagram %d missing", index))
            bench.check(check_datagram(bench, *frame).record == make_record(2, 40 + index), "record %d differs", index);
    }
}

// Bad input: the estimator changes its record three clocks after the strobe, before the copy ends
static void test_record_hold(Bench &bench, bool bad) {
    bench.start();
    Client client(bench, HOST_A);
    client.open(0x5EED0003);
    enable_stream(client, true);
    printf("  record of estimator 1 changed %s after its strobe\n", bad ? "three clocks" : "40 clocks");
    bench.inject_record(1, make_record(1, 50));
    bench.run_sys(bad ? 3 : 40);
    bench.change_record(1, make_record(1, 51));
    auto frame = bench.wait_frame(3000);
    if (bench.check(frame.has_value(), "datagram missing"))
        bench.check(check_datagram(bench, *frame).record == make_record(1, 50), "record differs");
    bench.check(bench.quiet(1000), "a second datagram left without a strobe");
}

// Bad input: the reader model drops the ninth word of every record
static void test_record_words(Bench &bench, bool bad) {
    bench.start();
    Client client(bench, HOST_A);
    client.open(0x5EED0004);
    enable_stream(client, true);
    bench.reader_drops_last_word = bad;

    printf("  records of all four estimators in one clock, copied back to back\n");
    for (int estimator = 0; estimator < 4; estimator++) {
        Bytes record = make_record(estimator, 70);
        for (int index = RECORD_BYTES - 4; index < RECORD_BYTES; index++)
            record[size_t(index)] = uint8_t(0xC0 + estimator * 4 + index % 4);
        bench.inject_record(estimator, record);
    }
    bench.run_sys(1);
    uint64_t strobe = bench.sys.cycles;
    int seen[4] = {0, 0, 0, 0};
    for (int index = 0; index < 4; index++) {
        auto frame = bench.wait_frame(3000);
        if (!bench.check(frame.has_value(), "datagram %d missing", index))
            break;
        Bytes record = check_datagram(bench, *frame).record;
        if (!bench.check(record.size() == size_t(RECORD_BYTES), "record of %zu bytes", record.size()))
            continue;
        int estimator = record[1] / 12;
        if (!bench.check(estimator >= 0 && estimator < 4, "record from an unknown estimator"))
            continue;
        seen[estimator]++;
        Bytes expected = make_record(estimator, 70);
        for (int byte = RECORD_BYTES - 4; byte < RECORD_BYTES; byte++)
            expected[size_t(byte)] = uint8_t(0xC0 + estimator * 4 + byte % 4);
        if (record != expected)
            bench.fail("record of estimator %d differs, last word %02x%02x%02x%02x, expected %02x%02x%02x%02x",
                       estimator, record[32], record[33], record[34], record[35], expected[32], expected[33],
                       expected[34], expected[35]);
    }
    bench.check(seen[0] == 1 && seen[1] == 1 && seen[2] == 1 && seen[3] == 1, "records not one per estimator");

    // Each copy takes twelve clocks, so the last of four ends within 48 clocks of the record strobe
    uint64_t last = 0;
    for (const ReaderModel &reader : bench.readers) {
        bench.check(reader.reads == 1, "%d reads of one record", reader.reads);
        if (!reader.last_word_cycles.empty() && reader.last_word_cycles.back() > last)
            last = reader.last_word_cycles.back();
    }
    if (!bad) {
        printf("  last word of the four copies %llu clocks after the record strobe\n",
               (unsigned long long)(last - strobe));
        bench.check(last >= strobe && last - strobe <= 48, "last copy ended %llu clocks after the strobe",
                    (unsigned long long)(last - strobe));
    }
    std::vector<uint64_t> starts;
    for (const ReaderModel &reader : bench.readers)
        starts.insert(starts.end(), reader.strobe_cycles.begin(), reader.strobe_cycles.end());
    std::sort(starts.begin(), starts.end());
    for (size_t index = 1; index < starts.size(); index++)
        bench.check(starts[index] - starts[index - 1] == 12, "read strobes %llu clocks apart, expected 12",
                    (unsigned long long)(starts[index] - starts[index - 1]));
}

// ----------------------------------------------------------------------
// Front-end SPI
// ----------------------------------------------------------------------

// Bad input: the second command is sent after the transfer has ended, so it is not refused
static void test_front_end_spi(Bench &bench, bool bad) {
    bench.start();
    Client client(bench, HOST_A);
    client.open(0x5EED0005);
    const uint32_t word = 0xA5C31234;

    printf("  word and command to front end 2 in one burst\n");
    bench.spi_watch = true;
    auto response = client.write(0x0200, {word, 2});
    bench.check(response && response->status == 0, "burst of FE_SPI_DATA and FE_SPI_COMMAND failed");
    uint32_t status = client.read_one(0x0208);
    bench.check(status == 0x21, "FE_SPI_STATUS %08x right after the command, expected busy and front end 2", status);

    printf("  %s command, and a data write while the transfer runs\n", bad ? "late" : "second");
    if (bad)
        bench.run_until([&] { return bench.dut->fe_spi_cs_n == 0xF && bench.spi_samples.size() > 3000; }, 10000);
    response = client.write(0x0204, {1});
    bench.check(response && response->status == 5, "command while busy answered with status %d, expected refused",
                response ? response->status : -1);
    response = client.write(0x0200, {0x0BADF00D});
    bench.check(response && response->status == 0, "FE_SPI_DATA write while busy failed");

    printf("  poll until done\n");
    for (int poll = 0; poll < 40; poll++) {
        status = client.read_one(0x0208);
        if (status & 2)
            break;
        bench.run_sys(200);
    }
    if (!bad)
        bench.check(status == 0x22, "FE_SPI_STATUS %08x after the transfer, expected done and front end 2", status);
    bench.spi_watch = false;

    // Decode the pins of the first transfer
    const std::vector<uint8_t> &samples = bench.spi_samples;
    long select_low = -1, select_high = -1, first_rise = -1, last_fall = -1;
    uint32_t received = 0;
    int rises = 0;
    for (size_t index = 1; index < samples.size(); index++) {
        int cs = samples[index] >> 2, before_cs = samples[index - 1] >> 2;
        bool sck = samples[index] & 1, before_sck = samples[index - 1] & 1;
        if (select_low < 0 && cs != 0xF) {
            select_low = long(index);
            bench.check(cs == 0xB, "chip selects %x, expected front end 2 alone", cs);
        }
        if (select_low >= 0 && select_high < 0 && cs == 0xF && before_cs != 0xF)
            select_high = long(index);
        if (select_low < 0 || select_high >= 0) {
            bench.check(!sck || cs != 0xF, "SPI clock high outside the transfer");
            continue;
        }
        if (sck && !before_sck) {
            if (first_rise < 0)
                first_rise = long(index);
            received = (received << 1) | ((samples[index] >> 1) & 1);
            rises++;
            bench.check(index + 1 < samples.size() && ((samples[index + 1] ^ samples[index - 1]) & 2) == 0,
                        "MOSI changed next to rising edge %d", rises);
        }
        if (!sck && before_sck)
            last_fall = long(index);
    }
    if (bench.check(select_low >= 0 && select_high > select_low && rises == 32,
                    "transfer not seen: %d rising edges", rises)) {
        bench.check(received == word, "front end received %08x, expected %08x", received, word);
        bench.check(first_rise - select_low == 32 && select_high - last_fall == 32,
                    "chip select low %ld clocks before the first rising edge and %ld after the last falling edge",
                    first_rise - select_low, select_high - last_fall);
        printf("  chip select low for %ld sys clocks, 32 bits received\n", select_high - select_low);
    }
}

// ----------------------------------------------------------------------
// PHY management
// ----------------------------------------------------------------------

// Frames after the PHY reset: the three writes, both identifier reads, then the status reads in turn
static void check_mdio_frames(Bench &bench, const std::vector<MdioFrame> &expected_writes) {
    const std::vector<MdioFrame> &frames = bench.phy.frames;
    size_t writes = expected_writes.size();
    bench.check(frames.size() >= writes + 6, "%zu MDIO frames, expected at least %zu", frames.size(), writes + 6);
    for (size_t index = 0; index < frames.size(); index++) {
        const MdioFrame &frame = frames[index];
        bench.check(frame.phy_address == 1, "frame %zu to PHY address %d", index, frame.phy_address);
        bench.check(frame.preamble >= 32, "frame %zu after %d preamble bits", index, frame.preamble);
        int operation = PhyModel::READ;
        int register_address;
        if (index < writes) {
            operation = PhyModel::WRITE;
            register_address = expected_writes[index].register_address;
        } else if (index < writes + 2) {
            register_address = int(index - writes) + 2;
        } else {
            register_address = (index - writes) % 2 == 0 ? 1 : 10;
        }
        bool matches = frame.operation == operation && frame.register_address == register_address;
        if (operation == PhyModel::WRITE)
            matches = matches && frame.data == expected_writes[index].data;
        bench.check(matches, "frame %zu is %s of register %d with %04x, expected %s of register %d", index,
                    frame.operation == PhyModel::WRITE ? "a write" : "a read", frame.register_address, frame.data,
                    operation == PhyModel::WRITE ? "a write" : "a read", register_address);
    }
    for (const std::string &error : bench.phy.errors)
        bench.fail("PHY model: %s", error.c_str());
}

// Bad input: the PHY model expects the writes in reverse order
static void test_mdio(Bench &bench, bool bad) {
    std::vector<MdioFrame> writes{{PhyModel::WRITE, 1, 9, 0x0200, 0, 0},
                                  {PhyModel::WRITE, 1, 4, 0x0001, 0, 0},
                                  {PhyModel::WRITE, 1, 0, 0x1340, 0, 0}};
    if (bad)
        std::swap(writes.front(), writes.back());
    bench.phy.negotiation_ps = 60000000;
    bench.start();
    bench.check(!bench.dut->phy_reset_n, "PHY released at once");
    bench.run_until([&] { return bench.phy_reset_release_cycle != 0; }, 5000);
    uint64_t low = bench.phy_reset_release_cycle;
    bench.check(low >= PHY_RESET_CYCLES && low <= PHY_RESET_CYCLES + 60, "PHY reset held %llu cycles",
                (unsigned long long)low);

    printf("  start-up writes, identifier reads and status polls\n");
    bench.run_until([&] { return bench.phy.frames.size() >= 11; }, 200000);
    check_mdio_frames(bench, writes);
    bench.check(bench.mdc_min_half_ps >= 200000, "MDC half period %llu ps, below 200 ns",
                (unsigned long long)bench.mdc_min_half_ps);
    bench.check(bench.phy.registers[9] == 0x0200 && bench.phy.registers[4] == 0x0001,
                "advertisement registers hold %04x and %04x", bench.phy.registers[9], bench.phy.registers[4]);

    printf("  PHY status and identifier through the register service\n");
    Client client(bench, HOST_A);
    if (!client.open(0x50485953))
        return;
    auto response = client.read(0x0040, 2);
    if (bench.check(response && response->status == 0 && response->data.size() == 2, "PHY register read failed")) {
        bench.check(response->data[0] == 0xF, "PHY_STATUS reads %08x, expected 0000000f", response->data[0]);
        bench.check(response->data[1] == 0x01410DD4, "PHY_ID reads %08x, expected 01410dd4", response->data[1]);
    }
    response = client.write(0x0040, {0});
    bench.check(response && response->status == 5, "write to PHY_STATUS not refused");
    response = client.read(0x0048, 1);
    bench.check(response && response->status == 6, "0x0048 is not a bad address");
}

// Bad input: a PHY answers, so the status shows a link
static void test_mdio_absent(Bench &bench, bool bad) {
    bench.phy.present = bad;
    bench.phy.negotiation_ps = 0;
    bench.phy.registers[1] |= 0x0024;
    bench.phy.registers[10] |= 0x0800;
    bench.start();
    bench.run_until([&] { return bench.phy.frames.size() >= 9; }, 200000);
    bench.check(bench.phy.frames.size() >= 9, "%zu MDIO frames, expected at least 9", bench.phy.frames.size());
    for (const std::string &error : bench.phy.errors)
        bench.fail("PHY model: %s", error.c_str());

    printf("  PHY status without a PHY\n");
    Client client(bench, HOST_A);
    if (!client.open(0x4E4F5048))
        return;
    auto response = client.read(0x0040, 2);
    if (bench.check(response && response->status == 0 && response->data.size() == 2, "PHY register read failed")) {
        bench.check(response->data[0] == 0x1, "PHY_STATUS reads %08x, expected 00000001", response->data[0]);
        bench.check(response->data[1] == 0, "PHY_ID reads %08x, expected 0", response->data[1]);
    }
}

// ----------------------------------------------------------------------
// Capture read-out
// ----------------------------------------------------------------------

static const Host READER_A{HOST_MAC, HOST_IP, 40100};
static const Host READER_B{OTHER_MAC, OTHER_IP, 40200};

static ReadoutRequest readout_read(uint32_t tag, uint32_t address, uint16_t count) {
    ReadoutRequest request;
    request.tag = tag;
    request.address = address;
    request.count = count;
    return request;
}

// Take the next frame as a read-out response to host
static std::optional<ReadoutResponse> wait_readout(Bench &bench, const Host &host, uint64_t sys_cycles = 20000) {
    auto frame = bench.wait_frame(sys_cycles);
    if (!frame)
        return std::nullopt;
    ReadoutResponse response = parse_readout_response(*frame);
    if (!bench.check(response.valid, "not a read-out response: %s", hex(frame->bytes).c_str()))
        return std::nullopt;
    bench.check(response.destination_mac == host.mac && response.destination_ip == host.ip &&
                    response.destination_port == host.port,
                "read-out response sent to %012llx %08x port %u", (unsigned long long)response.destination_mac,
                response.destination_ip, response.destination_port);
    bench.check(response.reserved == 0, "read-out response with reserved bytes %04x", response.reserved);
    size_t expected_size = std::max<size_t>(60, 42 + 16 + 4 * response.words.size());
    bench.check(frame->bytes.size() == expected_size, "read-out frame of %zu bytes, expected %zu",
                frame->bytes.size(), expected_size);
    return response;
}

static void check_status_reply(Bench &bench, const ReadoutResponse &response, uint8_t operation, uint8_t status,
                               uint32_t tag, uint32_t address) {
    bench.check(response.operation == operation && response.status == status,
                "tag %08x answered with operation %02x status %u, expected %02x status %u", response.tag,
                response.operation, response.status, operation, status);
    bench.check(response.tag == tag, "response tag %08x, expected %08x", response.tag, tag);
    bench.check(response.address == address, "response address %08x, expected %08x", response.address, address);
    bench.check(response.count == 0 && response.words.empty(), "status reply with count %u and %zu words",
                response.count, response.words.size());
}

static void check_words(Bench &bench, const ReadoutResponse &response, uint32_t tag, uint32_t address, int count) {
    bench.check(response.operation == 0x81 && response.status == 0, "tag %08x answered with operation %02x status %u",
                response.tag, response.operation, response.status);
    bench.check(response.tag == tag, "response tag %08x, expected %08x", response.tag, tag);
    bench.check(response.address == address, "datagram address %06x, expected %06x", response.address, address);
    if (!bench.check(response.count == count && int(response.words.size()) == count,
                     "datagram at %06x with count %u and %zu words, expected %d", address, response.count,
                     response.words.size(), count))
        return;
    int wrong = 0;
    for (int index = 0; index < count; index++)
        if (response.words[index] != capture_word(address + index) && wrong++ < 3)
            bench.fail("word %06x reads %08x, expected %08x", (address + index) & 0xFFFFFF, response.words[index],
                       capture_word(address + index));
}

// Check the datagrams of one good request, 256 words each but the last
static void expect_words(Bench &bench, const Host &host, uint32_t tag, uint32_t address, int count) {
    for (int done = 0; done < count; done += 256) {
        auto response = wait_readout(bench, host);
        if (!bench.check(response.has_value(), "datagram of tag %08x from word %d missing", tag, done))
            return;
        check_words(bench, *response, tag, (address + done) & 0xFFFFFF, std::min(256, count - done));
    }
}

// Bad input: the stub gives a wrong word at 0x000105
static void test_readout(Bench &bench, bool bad) {
    if (bad)
        bench.fetch_word = [](uint32_t address) { return address == 0x105 ? 0u : capture_word(address); };
    bench.start();

    printf("  one word, 256 words and 257 words\n");
    bench.send(readout_frame(READER_A, readout_read(0x11, 0x000000, 1)));
    expect_words(bench, READER_A, 0x11, 0x000000, 1);
    bench.send(readout_frame(READER_A, readout_read(0x12, 0x000100, 256)));
    expect_words(bench, READER_A, 0x12, 0x000100, 256);
    bench.send(readout_frame(READER_A, readout_read(0x13, 0xABCDEF, 257)));
    expect_words(bench, READER_A, 0x13, 0xABCDEF, 257);

    printf("  4096 words across the top of the address range, sent back to back\n");
    bench.fetch_log.clear();
    bench.send(readout_frame(READER_A, readout_read(0x14, 0xFFF800, 4096)));
    int largest_gap = 0;
    for (int datagram = 0; datagram < 16; datagram++) {
        auto frame = bench.wait_frame();
        if (!bench.check(frame.has_value(), "datagram %d of 16 missing", datagram))
            break;
        if (datagram > 0)
            largest_gap = std::max(largest_gap, frame->gap_before);
        ReadoutResponse response = parse_readout_response(*frame);
        bench.check(response.valid, "datagram %d is not a read-out response", datagram);
        check_words(bench, response, 0x14, (0xFFF800 + 256 * datagram) & 0xFFFFFF, 256);
    }
    printf("  largest gap between the datagrams %d byte times\n", largest_gap);
    bench.check(largest_gap < 64, "a datagram waited %d byte times for its words", largest_gap);
    bench.check(bench.fetch_log.size() == 16, "%zu fetches for 16 datagrams", bench.fetch_log.size());
    bench.check(bench.quiet(3000), "a frame after the last datagram");
}

// Bad input: the request of 4097 words asks for 4096, which is answered with words
static void test_readout_bad_request(Bench &bench, bool bad) {
    bench.start();
    struct Case {
        const char    *name;
        ReadoutRequest request;
        uint32_t       tag;
        uint32_t       address;
    };
    std::vector<Case> cases;
    auto add = [&](const char *name, std::function<void(ReadoutRequest &)> change) {
        ReadoutRequest request = readout_read(0x3000 + uint32_t(cases.size()), 0x000400, 16);
        change(request);
        cases.push_back({name, request, request.tag, request.address});
    };
    add("15 bytes", [](ReadoutRequest &request) { request.length = 15; });
    add("17 bytes", [](ReadoutRequest &request) { request.length = 17; });
    add("40 bytes", [](ReadoutRequest &request) { request.length = 40; });
    add("operation 2", [](ReadoutRequest &request) { request.operation = 2; });
    add("count 0", [](ReadoutRequest &request) { request.count = 0; });
    add("count 4097", [&](ReadoutRequest &request) { request.count = bad ? 4096 : 4097; });
    add("reserved byte 3", [](ReadoutRequest &request) { request.reserved = 0x01; });
    add("reserved bytes 14 and 15", [](ReadoutRequest &request) { request.reserved_tail = 0x0100; });
    add("address bit 24", [](ReadoutRequest &request) { request.address = 0x01000400; });
    add("address bit 31", [](ReadoutRequest &request) { request.address = 0x80000000; });

    for (const Case &item : cases) {
        printf("  %s\n", item.name);
        bench.send(readout_frame(READER_A, item.request));
        auto response = wait_readout(bench, READER_A);
        if (bench.check(response.has_value(), "no answer to the request with %s", item.name))
            check_status_reply(bench, *response, uint8_t(item.request.operation + 0x80), 3, item.tag, item.address);
    }

    printf("  6 bytes: the tag and the address read zero\n");
    ReadoutRequest short_request = readout_read(0x3100, 0x000400, 16);
    short_request.length = 6;
    bench.send(readout_frame(READER_A, short_request));
    auto response = wait_readout(bench, READER_A);
    if (bench.check(response.has_value(), "no answer to a request of 6 bytes"))
        check_status_reply(bench, *response, 0x81, 3, 0, 0);

    printf("  dropped: bad magic, 1 byte, port 7003\n");
    ReadoutRequest request = readout_read(0x3200, 0, 1);
    request.magic = 0x4353;
    bench.send(readout_frame(READER_A, request));
    request = readout_read(0x3201, 0, 1);
    request.length = 1;
    bench.send(readout_frame(READER_A, request));
    bench.send(readout_frame(READER_A, readout_read(0x3202, 0, 1), 7003));
    bench.check(bench.quiet(5000), "answered a datagram that must be dropped");
    bench.check(bench.fetch_log.empty(), "%zu fetches for requests without words", bench.fetch_log.size());

    printf("  a good request after them\n");
    bench.send(readout_frame(READER_A, readout_read(0x3300, 0x000400, 16)));
    expect_words(bench, READER_A, 0x3300, 0x000400, 16);
}

// Bad input: the third request is sent after the first two have been answered
static void test_readout_busy(Bench &bench, bool bad) {
    bench.start();
    printf("  three requests in flight\n");
    bench.send(readout_frame(READER_A, readout_read(0x41, 0x001000, 512)));
    bench.send(readout_frame(READER_A, readout_read(0x42, 0x002000, 256)));
    if (bad) {
        expect_words(bench, READER_A, 0x41, 0x001000, 512);
        expect_words(bench, READER_A, 0x42, 0x002000, 256);
    }
    bench.send(readout_frame(READER_A, readout_read(0x43, 0x003000, 1)));

    std::vector<ReadoutResponse> words;
    int busy = 0;
    for (int index = 0; index < (bad ? 1 : 4); index++) {
        auto response = wait_readout(bench, READER_A);
        if (!bench.check(response.has_value(), "response %d missing", index))
            break;
        if (response->tag == 0x43 && response->status == 2) {
            check_status_reply(bench, *response, 0x81, 2, 0x43, 0x003000);
            busy++;
        } else {
            words.push_back(*response);
        }
    }
    bench.check(busy == 1, "the third request got %d busy answers", busy);
    if (!bad && bench.check(words.size() == 3, "%zu datagrams with words, expected 3", words.size())) {
        check_words(bench, words[0], 0x41, 0x001000, 256);
        check_words(bench, words[1], 0x41, 0x001100, 256);
        check_words(bench, words[2], 0x42, 0x002000, 256);
    }

    printf("  two more while a datagram is sent: one busy, one dropped\n");
    bench.send(readout_frame(READER_A, readout_read(0x44, 0x004000, 512)));
    bench.send(readout_frame(READER_A, readout_read(0x45, 0x005000, 512)));
    bench.run_until([&] { return bench.tx_active; }, 20000);
    bench.send(readout_frame(READER_A, readout_read(0x46, 0x006000, 1)));
    bench.send(readout_frame(READER_A, readout_read(0x47, 0x007000, 1)));
    std::vector<uint32_t> tags;
    for (int index = 0; index < 5; index++) {
        auto response = wait_readout(bench, READER_A);
        if (!bench.check(response.has_value(), "response %d of the second round missing", index))
            break;
        if (response->status == 2)
            check_status_reply(bench, *response, 0x81, 2, response->tag, response->tag == 0x46 ? 0x006000 : 0x007000);
        tags.push_back(response->tag);
    }
    int busy_46 = int(std::count(tags.begin(), tags.end(), 0x46u));
    int busy_47 = int(std::count(tags.begin(), tags.end(), 0x47u));
    bench.check(busy_46 == 1 && busy_47 == 0, "busy answers: %d for the fourth request, %d for the fifth", busy_46,
                busy_47);
    bench.check(bench.quiet(5000), "a frame after the last datagram");
}

// Bad input: the stub reports not stored where the test expects capturing
static void test_readout_status(Bench &bench, bool bad) {
    bench.fetch_status = [bad](uint32_t address, int) {
        switch (address) {
        case 0x000100: return bad ? 5 : 1;
        case 0x000200: return 4;
        case 0x000300: return 5;
        case 0x000500: return 4;
        default:       return 0;
        }
    };
    bench.start();
    const int statuses[] = {1, 4, 5};
    for (int index = 0; index < 3; index++) {
        uint32_t address = 0x100 * uint32_t(index + 1);
        printf("  status %d from the first fetch\n", statuses[index]);
        bench.fetch_log.clear();
        bench.send(readout_frame(READER_A, readout_read(0x50 + uint32_t(index), address, 1000)));
        auto response = wait_readout(bench, READER_A);
        if (bench.check(response.has_value(), "no answer with status %d", statuses[index]))
            check_status_reply(bench, *response, 0x81, uint8_t(statuses[index]), 0x50 + uint32_t(index), address);
        bench.check(bench.quiet(3000), "a second datagram after status %d", statuses[index]);
        bench.check(bench.fetch_log.size() == 1, "%zu fetches after status %d", bench.fetch_log.size(),
                    statuses[index]);
    }

    printf("  status 4 from the second fetch ends the request\n");
    bench.fetch_log.clear();
    bench.send(readout_frame(READER_A, readout_read(0x60, 0x000400, 600)));
    auto first = wait_readout(bench, READER_A);
    if (bench.check(first.has_value(), "first datagram missing"))
        check_words(bench, *first, 0x60, 0x000400, 256);
    auto second = wait_readout(bench, READER_A);
    if (bench.check(second.has_value(), "second datagram missing"))
        check_status_reply(bench, *second, 0x81, 4, 0x60, 0x000500);
    bench.check(bench.quiet(3000), "a datagram after the failed fetch");
    bench.check(bench.fetch_log.size() == 2, "%zu fetches, expected 2", bench.fetch_log.size());

    printf("  a good request after them\n");
    bench.send(readout_frame(READER_A, readout_read(0x61, 0x000700, 300)));
    expect_words(bench, READER_A, 0x61, 0x000700, 300);
}

// Bad input: host B sends its first request from host A's port
static void test_readout_two_hosts(Bench &bench, bool bad) {
    bench.start();
    Host first_b = READER_B;
    if (bad)
        first_b.port = READER_A.port;
    printf("  requests of two hosts, an ARP request of host A between them\n");
    bench.send(readout_frame(READER_A, readout_read(0xA1, 0x010000, 300)));
    bench.send(arp_request(HOST_MAC, HOST_IP, IMAGE_IP));
    bench.send(readout_frame(first_b, readout_read(0xB1, 0x020000, 10)));
    bench.send(readout_frame(READER_B, readout_read(0xB2, 0x030000, 10)));

    // The ARP reply and the busy answer may leave at any point, and the words in request order
    std::vector<ReadoutResponse> words;
    int busy = 0;
    int arp = 0;
    for (int index = 0; index < 5; index++) {
        auto frame = bench.wait_frame();
        if (!bench.check(frame.has_value(), "frame %d of 5 missing", index))
            break;
        if (frame_type(*frame) == 0x0806) {
            check_arp_reply(bench, *frame, HOST_MAC, HOST_IP);
            arp++;
            continue;
        }
        ReadoutResponse response = parse_readout_response(*frame);
        if (!bench.check(response.valid, "frame %d is neither an ARP reply nor a read-out response", index))
            continue;
        const Host &host = response.tag == 0xA1 ? READER_A : READER_B;
        bench.check(response.destination_mac == host.mac && response.destination_ip == host.ip &&
                        response.destination_port == host.port,
                    "tag %08x sent to %012llx %08x port %u", response.tag,
                    (unsigned long long)response.destination_mac, response.destination_ip,
                    response.destination_port);
        if (response.status == 2) {
            check_status_reply(bench, response, 0x81, 2, 0xB2, 0x030000);
            busy++;
        } else {
            words.push_back(response);
        }
    }
    bench.check(arp == 1 && busy == 1, "%d ARP replies and %d busy answers, expected one each", arp, busy);
    if (bench.check(words.size() == 3, "%zu datagrams with words, expected 3", words.size())) {
        check_words(bench, words[0], 0xA1, 0x010000, 256);
        check_words(bench, words[1], 0xA1, 0x010100, 44);
        check_words(bench, words[2], 0xB1, 0x020000, 10);
    }
    bench.check(bench.quiet(3000), "an extra frame");
}

// Bad input: the stream stays disabled, so no measurement datagram comes
static void test_readout_measurement(Bench &bench, bool bad) {
    bench.start();
    Client client(bench, HOST_A);
    client.open(0x5EED0010);
    enable_stream(client, !bad);

    printf("  a record arrives while the second read-out datagram is sent\n");
    bench.send(readout_frame(READER_A, readout_read(0x70, 0x000000, 4096)));
    bench.run_until([&] { return bench.tx_frames.size() == 1 && bench.tx_active; }, 20000);
    uint64_t injected = bench.sys.cycles;
    bench.inject_record(2, make_record(2, 60));
    std::vector<Frame> frames;
    while (frames.size() < 17) {
        auto frame = bench.wait_frame(5000);
        if (!frame)
            break;
        frames.push_back(*frame);
    }
    int position = -1;
    for (size_t index = 0; index < frames.size(); index++)
        if (get16(frames[index].bytes, 34) == 7002)
            position = int(index);
    if (bench.check(position >= 0, "measurement datagram missing")) {
        bench.check(position == 2, "measurement datagram is frame %d, expected 2, right after the frame on the wire",
                    position);
        bench.check(check_datagram(bench, frames[size_t(position)]).record == make_record(2, 60), "record differs");
        // A frame of 1,086 bytes takes 1,106 byte times with its preamble and gap, and the queue's copy
        // and the framer's setup take under 80 clocks
        const Frame &measurement = frames[size_t(position)];
        uint64_t start_ps = measurement.time_ps - (measurement.bytes.size() + 12) * 2 * bench.sys.half_ps;
        double wait_us = (start_ps - bench.sys.half_ps * 2 * injected) / 1e6;
        printf("  measurement datagram started %.2f us after the record\n", wait_us);
        bench.check(wait_us <= (1106 + 80) * 0.008, "measurement datagram waited %.2f us", wait_us);
    }
    int datagrams = 0;
    for (const Frame &frame : frames)
        datagrams += get16(frame.bytes, 34) == 7001;
    bench.check(datagrams == 16, "%d read-out datagrams, expected 16", datagrams);
}

// Bad input: the echo request carries a bad IPv4 header checksum, so no reply comes
static void test_readout_icmp(Bench &bench, bool bad) {
    bench.start();
    printf("  an echo request behind 32 read-out datagrams\n");
    bench.send(readout_frame(READER_A, readout_read(0x80, 0x000000, 4096)));
    bench.send(readout_frame(READER_A, readout_read(0x81, 0x001000, 4096)));
    bench.run_until([&] { return bench.tx_active; }, 20000);
    Ipv4Options options;
    options.bad_checksum = bad;
    Bytes data = pattern(64, 9);
    bench.send(echo_request(HOST_MAC, HOST_IP, 0x1111, 1, data, options));
    int before = 0;
    bool echoed = false;
    for (int index = 0; index < 33 && !echoed; index++) {
        auto frame = bench.wait_frame(5000);
        if (!frame)
            break;
        if (frame->bytes[23] == 1) {
            check_echo_reply(bench, *frame, 0x1111, 1, data);
            echoed = true;
        } else {
            before++;
        }
    }
    if (bench.check(echoed, "no echo reply"))
        printf("  echo reply after %d read-out datagrams\n", before);
    bench.check(before <= 16, "echo reply waited for %d read-out datagrams", before);
}

// Bad input: the test allows 15 read-out datagrams ahead of the reply, one fewer than the bound
static void test_readout_arp(Bench &bench, bool bad) {
    bench.start();
    printf("  an ARP request while datagram 9 of 32 is sent\n");
    bench.send(readout_frame(READER_A, readout_read(0xC0, 0x004000, 4096)));
    bench.send(readout_frame(READER_A, readout_read(0xC1, 0x005000, 4096)));
    if (!bench.check(bench.run_until([&] { return bench.tx_frames.size() == 8 && bench.tx_active; }, 20000),
                     "datagram 9 not started"))
        return;
    size_t earlier = bench.tx_frames.size();
    bench.send(arp_request(HOST_MAC, HOST_IP, IMAGE_IP));

    // Keep every frame so the reply's place among the datagrams is known
    std::vector<ReadoutResponse> datagrams;
    int replies = 0;
    int after = -1;
    for (int index = 0; index < 33; index++) {
        auto frame = bench.wait_frame(5000);
        if (!bench.check(frame.has_value(), "frame %d of 33 missing", index))
            break;
        if (frame_type(*frame) == 0x0806) {
            check_arp_reply(bench, *frame, HOST_MAC, HOST_IP);
            if (replies++ == 0)
                after = int(datagrams.size() - earlier);
            continue;
        }
        ReadoutResponse response = parse_readout_response(*frame);
        if (!bench.check(response.valid, "frame %d is neither an ARP reply nor a read-out response", index))
            continue;
        bench.check(response.destination_mac == READER_A.mac && response.destination_ip == READER_A.ip &&
                        response.destination_port == READER_A.port,
                    "datagram %zu sent to %012llx %08x port %u", datagrams.size(),
                    (unsigned long long)response.destination_mac, response.destination_ip,
                    response.destination_port);
        datagrams.push_back(response);
    }

    int bound = bad ? 15 : 16;
    if (bench.check(replies == 1, "%d ARP replies, expected 1", replies)) {
        printf("  ARP reply after %d read-out datagrams\n", after);
        bench.check(after <= bound, "ARP reply waited for %d read-out datagrams, more than %d", after, bound);
    }

    printf("  32 read-out datagrams in request order\n");
    if (bench.check(datagrams.size() == 32, "%zu read-out datagrams, expected 32", datagrams.size()))
        for (int index = 0; index < 32; index++)
            check_words(bench, datagrams[size_t(index)], index < 16 ? 0xC0 : 0xC1,
                        (index < 16 ? 0x004000 : 0x005000) + 256 * uint32_t(index % 16), 256);
    bench.check(bench.quiet(3000), "a frame after the last datagram");
}

// Bad input: the sys reset comes after the first datagram has left, so the test sees it
static void test_readout_reset(Bench &bench, bool bad) {
    bench.start();
    bench.fetch_latency = bad ? 10 : 5000;
    printf("  two requests held at a sys reset\n");
    bench.send(readout_frame(READER_A, readout_read(0x90, 0x000000, 512)));
    bench.send(readout_frame(READER_A, readout_read(0x91, 0x001000, 512)));
    bench.run_until([&] { return bench.fetch_log.size() == 1; }, 20000);
    bench.run_sys(bad ? 1500 : 200);
    bench.assert_reset("sys");
    bench.run_ps(80000);
    bench.release_reset("sys");
    bench.run_sys(1);
    bench.check(bench.quiet(20000), "a read-out frame after the sys reset");

    printf("  a request in the first clocks after the reset\n");
    bench.fetch_latency = 300;
    bench.fetch_log.clear();
    bench.send(readout_frame(READER_A, readout_read(0x92, 0x002000, 20)));
    expect_words(bench, READER_A, 0x92, 0x002000, 20);
}

// Bad input: the fetch side gives a done without a fetch, which the service's assertion flags
static void test_readout_stray_done(Bench &bench, bool bad) {
    bench.start();
    printf("  %s\n", bad ? "a done without a fetch" : "a request with its fetch");
    bench.fetch_stray_done = bad;
    bench.run_sys(10);
    bench.send(readout_frame(READER_A, readout_read(0xA0, 0x000800, 8)));
    expect_words(bench, READER_A, 0xA0, 0x000800, 8);
}

// ----------------------------------------------------------------------

// Tests marked for the readers also run behind the estimators' own record readers
struct Test {
    const char *name;
    void (*run)(Bench &, bool);
    bool readers = false;
};

static const Test TESTS[] = {
    {"arp", test_arp},
    {"icmp", test_icmp},
    {"bad_fcs", test_bad_fcs},
    {"cut_frame", test_cut_frame},
    {"registers", test_registers},
    {"session_replay", test_session_replay},
    {"restarted_host", test_restarted_host},
    {"two_hosts", test_two_hosts},
    {"duplicated_request", test_duplicated_request},
    {"retry_across_reset", test_retry_across_reset},
    {"session_after_reset", test_session_after_reset},
    {"repeated_open", test_repeated_open},
    {"outstanding_at_reset", test_outstanding_at_reset},
    {"bridge_resets", test_bridge_resets},
    {"measurement", test_measurement, true},
    {"record_spacing", test_record_spacing, true},
    {"record_hold", test_record_hold, true},
    {"record_words", test_record_words},
    {"front_end_spi", test_front_end_spi},
    {"mdio", test_mdio},
    {"mdio_absent", test_mdio_absent},
    {"readout", test_readout},
    {"readout_bad_request", test_readout_bad_request},
    {"readout_busy", test_readout_busy},
    {"readout_status", test_readout_status},
    {"readout_two_hosts", test_readout_two_hosts},
    {"readout_measurement", test_readout_measurement, true},
    {"readout_icmp", test_readout_icmp},
    {"readout_arp", test_readout_arp},
    {"readout_reset", test_readout_reset},
    {"readout_stray_done", test_readout_stray_done},
};

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        printf("usage: %s <test|list> [--bad]\n", argv[0]);
        return 2;
    }
    std::string name = argv[1];
    bool bad = argc > 2 && std::string(argv[2]) == "--bad";
    if (name == "list") {
        for (const Test &test : TESTS) {
#ifdef RECORD_READER_RTL
            if (!test.readers)
                continue;
#endif
            printf("%s\n", test.name);
        }
        return 0;
    }
    for (const Test &test : TESTS) {
        if (name != test.name)
            continue;
        printf("%s%s\n", test.name, bad ? " (bad input)" : "");
        Bench bench;
        try {
            test.run(bench, bad);
        } catch (const std::exception &error) {
            bench.fail("stopped: %s", error.what());
        }
        if (bench.tx_error_seen)
            bench.fail("TX_ER asserted");
        printf("%s %s: %d failure(s), %.1f us simulated\n", bench.failures ? "FAIL" : "PASS", test.name,
               bench.failures, bench.now_ps / 1e6);
        return bench.failures ? 1 : 0;
    }
    printf("unknown test %s\n", name.c_str());
    return 2;
}
