// Top-level cases
#include <algorithm>
#include <cstdio>
#include <cstring>

#include "checks.h"
#include "harness.h"

namespace {

constexpr uint32_t SCRATCH = BLANK_CONTROL;
constexpr uint32_t SCRATCH_RESET = 0x00001800;

// Check the stream, records and rings at the end of a case
void finish_stream(Harness& harness) {
    harness.final_ring_scan();
    harness.expect_read(MEASUREMENT_DROPS, 0, "MEASUREMENT_DROPS");
    uint64_t before = harness.records.received();
    bool good;
    uint32_t frames = harness.read_value(MEASUREMENT_FRAMES, good);
    uint64_t after = harness.records.received();
    tally.check(good && frames >= before && frames <= after,
                "MEASUREMENT_FRAMES reads %u, %llu datagrams were seen", frames,
                static_cast<unsigned long long>(before));
    harness.finish_checks();
}

// Run a model case
int model_case(Harness& harness, CaseData& data) {
    harness.bench.set_samples(0, &data.samples);
    harness.records.expect(0, data, data.record_limit, data.record_limit, false, 0);
    harness.rings.expect(data);

    if (!harness.start() || !harness.wait_corr_running(0))
        return 1;
    harness.run_host_lines(data, UINT64_MAX, true);
    harness.bench.run_for(100 * MICROSECOND);
    finish_stream(harness);
    return 0;
}

// ARP and ICMP echo, to show that Ethernet answers
void ethernet_basics(Harness& harness) {
    harness.other_frames.clear();
    harness.driver.send(arp_request(harness.client.self(), harness.image.ip));
    bool answered = harness.bench.run_until([&] { return !harness.other_frames.empty(); }, 100 * MICROSECOND);
    bool good = false;
    if (answered) {
        const Bytes& reply = harness.other_frames.front().bytes;
        good = reply.size() >= 42 && get16(&reply[12]) == 0x0806 && get16(&reply[20]) == 2 &&
               std::memcmp(&reply[22], harness.image.mac.data(), 6) == 0 && get32(&reply[28]) == harness.image.ip &&
               std::memcmp(&reply[0], harness.client.self().mac.data(), 6) == 0;
    }
    tally.check(good, "ARP request for %s answered with %s", ip_text(harness.image.ip).c_str(),
                mac_text(harness.image.mac).c_str());

    Bytes data;
    for (int index = 0; index < 200; index++)
        data.push_back(static_cast<uint8_t>(index * 37 + 5));
    harness.other_frames.clear();
    harness.driver.send(icmp_echo_request(harness.client.self(), harness.image.mac, harness.image.ip, 0x1234, 7, data));
    answered = harness.bench.run_until([&] { return !harness.other_frames.empty(); }, 100 * MICROSECOND);
    good = false;
    if (answered) {
        const Bytes& reply = harness.other_frames.front().bytes;
        good = reply.size() == 14 + 20 + 8 + data.size() && reply[23] == 1 && reply[34] == 0 &&
               get16(&reply[38]) == 0x1234 && get16(&reply[40]) == 7 &&
               std::memcmp(&reply[42], data.data(), data.size()) == 0 &&
               ip_checksum(&reply[34], reply.size() - 34) == 0;
    }
    tally.check(good, "ICMP echo of %zu bytes answered with the same identifier, sequence and data", data.size());
    harness.other_frames.clear();
}

// Duplicated and stray requests
int duplicated_request(Harness& harness) {
    RegisterClient& client = harness.client;
    harness.bench.set_samples(0, nullptr);
    if (!harness.start())
        return 1;
    ethernet_basics(harness);
    if (!harness.wait_corr_running(0))
        return 1;

    // Retry the open unchanged
    uint32_t session = client.session;
    Request open;
    open.operation = OPEN;
    open.count = 0;
    open.address = client.nonce;
    Response again = client.exchange(open);
    tally.check(again.received && again.status == STATUS_OK && again.session == session,
                "retried open with the same nonce: session %08x (first %08x)", again.session, session);

    // Repeat a write, which must return the stored response and change nothing
    Request write = client.next(WRITE, SCRATCH, 1, {0x00000500});
    Response first = client.exchange(write);
    client.last_sequence = write.sequence;
    harness.expect_status(first, STATUS_OK, "write BLANK_CONTROL 0 = 00000500");
    Response replay = client.exchange(write);
    tally.check(replay.received && replay.payload == first.payload, "repeated write answered with the stored response");
    harness.expect_read(SCRATCH, 0x00000500, "BLANK_CONTROL 0 after the repeated write");

    // Repeat a read, which must return the stored data although the sample count moved on
    Request read = client.next(READ, SAMPLE_COUNT_LOW, 1);
    Response count = client.exchange(read);
    client.last_sequence = read.sequence;
    harness.bench.run_for(20 * MICROSECOND);
    Response stored = client.exchange(read);
    tally.check(count.received && stored.received && stored.payload == count.payload && count.words.size() == 1,
                "repeated read of SAMPLE_COUNT_LOW returns the stored %08x", count.words.empty() ? 0 : count.words[0]);
    Response fresh = client.read(SAMPLE_COUNT_LOW);
    tally.check(fresh.received && !fresh.words.empty() && !count.words.empty() && fresh.words[0] > count.words[0] + 300,
                "a new read of SAMPLE_COUNT_LOW executes: %08x", fresh.words.empty() ? 0 : fresh.words[0]);

    // Deliver a delayed copy of an older request after a newer one was executed
    Request older = client.next(WRITE, SCRATCH, 1, {0x00000A00});
    harness.expect_status(client.exchange(older), STATUS_OK, "write BLANK_CONTROL 0 = 00000a00");
    client.last_sequence = older.sequence;
    Request newer = client.next(WRITE, SCRATCH, 1, {0x00001F00});
    harness.expect_status(client.exchange(newer), STATUS_OK, "write BLANK_CONTROL 0 = 00001f00");
    client.last_sequence = newer.sequence;
    Response late = client.exchange(older);
    harness.expect_status(late, STATUS_BAD_SEQUENCE, "delayed copy of the older write");
    tally.check(!late.words.empty() && late.words[0] == newer.sequence + 1,
                "bad sequence response names sequence %u next (got %u)", newer.sequence + 1,
                late.words.empty() ? 0 : late.words[0]);
    harness.expect_read(SCRATCH, 0x00001F00, "BLANK_CONTROL 0 after the delayed copy");

    // Skip a sequence number
    Request skipped = client.next(WRITE, SCRATCH, 1, {0x00000300});
    skipped.sequence++;
    harness.expect_status(client.exchange(skipped), STATUS_BAD_SEQUENCE, "write with a skipped sequence number");

    // Use a wrong session number
    Request stranger = client.next(WRITE, SCRATCH, 1, {0x00000300});
    stranger.session ^= 0x00010001;
    harness.expect_status(client.exchange(stranger), STATUS_BAD_SESSION, "write with a wrong session number");

    // Use the session from another UDP port
    Endpoint elsewhere = client.self();
    elsewhere.port = 7012;
    RegisterClient other(harness.bench, harness.driver, elsewhere, harness.image);
    harness.clients.push_back(&other);
    other.session = client.session;
    other.last_sequence = client.last_sequence;
    harness.expect_status(other.write(SCRATCH, 0x00000300), STATUS_BAD_SESSION, "write of the session from port 7012");
    harness.expect_read(SCRATCH, 0x00001F00, "BLANK_CONTROL 0 after the refused writes");

    // Restore and send a malformed request last, since whether it uses up its sequence number is not specified
    harness.expect_status(client.write(SCRATCH, SCRATCH_RESET), STATUS_OK, "restore BLANK_CONTROL 0");
    Request malformed = client.next(WRITE, SCRATCH, 2, {0x00000300});
    harness.expect_status(client.exchange(malformed), STATUS_BAD_REQUEST, "write whose length does not match its count");

    harness.finish_checks();
    return 0;
}

// Restarted host, two hosts, and a sys reset that empties the session
int restarted_host(Harness& harness) {
    RegisterClient& client = harness.client;
    harness.bench.set_samples(0, nullptr);
    if (!harness.start() || !harness.wait_corr_running(0))
        return 1;

    harness.expect_status(client.write(SCRATCH, 0x00000500), STATUS_OK, "write BLANK_CONTROL 0 = 00000500");
    harness.expect_status(client.write(STREAM_CONTROL, 0x00001234), STATUS_OK, "write STREAM_CONTROL = 00001234");
    harness.expect_read(STREAM_CONTROL, 0x00001234, "STREAM_CONTROL");
    uint32_t old_session = client.session;
    uint32_t old_sequence = client.last_sequence;

    // Restart the host tool with a new nonce and numbering from 1
    tally.check(client.open(0x0BADCAFE), "restarted host opens again with a new nonce");
    tally.check(client.session != old_session, "new session %08x differs from %08x", client.session, old_session);
    Response write = client.write(STREAM_CONTROL, 0x00004321);
    harness.expect_status(write, STATUS_OK, "restarted host's first write (sequence 1)");
    harness.expect_read(STREAM_CONTROL, 0x00004321, "STREAM_CONTROL after the restarted host's write");

    Request stale;
    stale.operation = WRITE;
    stale.session = old_session;
    stale.sequence = old_sequence + 1;
    stale.address = STREAM_CONTROL;
    stale.words = {0x00005555};
    harness.expect_status(client.exchange(stale), STATUS_BAD_SESSION, "request of the old session");
    harness.expect_read(STREAM_CONTROL, 0x00004321, "STREAM_CONTROL after the old session's request");

    // A second host opens and takes the session
    Endpoint second_host{{0x02, 0x00, 0x00, 0x00, 0x00, 0x03}, 0xC0A80A03, 7020};
    RegisterClient second(harness.bench, harness.driver, second_host, harness.image);
    harness.clients.push_back(&second);
    tally.check(second.open(0x22222222), "second host opens: session %08x", second.session);
    harness.expect_status(client.write(STREAM_CONTROL, 0x00006666), STATUS_BAD_SESSION, "first host after the second opened");
    Response read = second.read(STREAM_CONTROL);
    tally.check(read.received && read.status == STATUS_OK && read.words.size() == 1 && read.words[0] == 0x00004321,
                "second host reads STREAM_CONTROL %08x", read.words.empty() ? 0 : read.words[0]);
    tally.check(client.open(0x33333333), "first host opens again");
    harness.expect_status(second.read(STREAM_CONTROL), STATUS_BAD_SESSION, "second host after the first opened");
    harness.expect_status(client.write(STREAM_CONTROL, 0x80000000u | harness.stream.port), STATUS_OK,
                          "first host restores STREAM_CONTROL");

    // Pulse the board reset, which empties the session
    uint32_t before_reset = client.session;
    harness.bench.set_board_reset(true);
    harness.bench.run_for(1 * MICROSECOND);
    harness.bench.set_board_reset(false);
    bool entered = harness.bench.run_until([&] { return harness.bench.sys_in_reset(); }, 100 * MICROSECOND);
    bool left = entered && harness.bench.run_until([&] { return !harness.bench.sys_in_reset() && !harness.bench.rx_in_reset(); },
                                                   20 * MILLISECOND);
    tally.check(entered && left, "board reset pulse: sys reset asserted and released at %.3f us", to_us(harness.bench.now()));
    harness.bench.run_for(2 * MICROSECOND);
    Response after = client.read(ID);
    harness.expect_status(after, STATUS_BAD_SESSION, "request of the session opened before the sys reset");
    tally.check(client.open(0x44444444), "open after the sys reset");
    tally.check(client.session != before_reset, "session %08x after the reset differs from %08x", client.session,
                before_reset);
    harness.expect_read(STREAM_CONTROL, 0x00000000, "STREAM_CONTROL after the sys reset");
    harness.expect_read(ID, 0x414E4953, "ID");

    harness.finish_checks();
    return 0;
}

// Register accesses around every reset
int access_at_reset(Harness& harness) {
    RegisterClient& client = harness.client;
    Bench& bench = harness.bench;
    bench.set_samples(0, nullptr);

    // Follow the corr bridge and the corr reset on every sys edge
    Femtoseconds reset_asserted = NEVER, reset_released = NEVER, bridge_released = NEVER, pending_rise = NEVER;
    bool pending_at_reset = false, last_reset = true, last_bridge = true, last_pending = false;
    int settle_final = 0;
    Femtoseconds settle_final_time = NEVER;
    harness.watch = [&] {
        bool reset = bench.corr_in_reset();
        bool bridge = bench.corr_bridge_in_reset();
        bool pending = bench.corr_bridge_pending();
        Femtoseconds now = bench.now();
        if (reset && !last_reset) {
            reset_asserted = now;
            pending_at_reset = last_pending;
        }
        if (!reset && last_reset)
            reset_released = now;
        if (!bridge && last_bridge)
            bridge_released = now;
        if (pending && !last_pending)
            pending_rise = now;
        int settle = bench.settle_count();
        if (settle > settle_final) {
            settle_final = settle;
            settle_final_time = now;
        }
        last_reset = reset;
        last_bridge = bridge;
        last_pending = pending;
    };

    if (!harness.start())
        return 1;

    // Corr before corr runs, and the sdram domain, which runs without it
    harness.expect_status(client.read(CORR_STATUS), STATUS_BUS_ERROR, "read CORR_STATUS while corr is held in reset");
    harness.expect_status(client.read(SDRAM_BASE), STATUS_OK, "read CAPTURE_STATUS while corr is held in reset");
    harness.expect_status(client.write(SDRAM_BASE + 4, 1), STATUS_REFUSED,
                          "capture start refused before any sample count has arrived");
    if (!harness.wait_corr_running(0))
        return 1;

    // Calibrate the path from a request's first byte to the bridge and from the settle count to the release
    Femtoseconds startup_release = bridge_released;
    Femtoseconds startup_final = settle_final_time;
    int settle_cycles = settle_final + 1;
    harness.bench.run_for(5 * MICROSECOND);
    Request probe = client.next(READ, CORR_STATUS, 1);
    pending_rise = NEVER;
    Femtoseconds probe_start = bench.now();
    Response status = client.exchange(probe);
    client.last_sequence = probe.sequence;
    Femtoseconds request_to_bridge = pending_rise - probe_start;
    tally.check(status.received && status.status == STATUS_OK && !status.words.empty() && status.words[0] == 1,
                "read CORR_STATUS while corr runs: %08x, %s", status.words.empty() ? 0 : status.words[0],
                status_name(status.status));
    tally.note("settle count ends at %d; bridge release %.3f us after it; request reaches the bridge %.3f us after "
               "it is queued", settle_final, to_us(startup_release - startup_final), to_us(request_to_bridge));

    // Stop the sample clock with a read in flight
    // PLL 1 loses its reference, so corr stops too and only the reset can end the access.
    reset_asserted = NEVER;
    bench.stop_sample_clock(true);
    bench.mark_disturbed();
    Response in_flight = client.read(CORR_STATUS);
    harness.expect_status(in_flight, STATUS_BUS_ERROR, "read CORR_STATUS in flight when the sample clock stops");
    tally.check(reset_asserted != NEVER && pending_at_reset && in_flight.time > reset_asserted,
                "the read was pending at the bridge when the corr reset asserted (%.3f us after the stop) and "
                "was answered %.3f us later",
                to_us(reset_asserted - in_flight.sent), to_us(in_flight.time - reset_asserted));

    // Ethernet and the sdram registers still answer, corr answers bus error at once
    harness.expect_read(ID, 0x414E4953, "ID while corr is in reset");
    Femtoseconds asked = bench.now();
    Response held = client.read(CORR_STATUS);
    harness.expect_status(held, STATUS_BUS_ERROR, "read CORR_STATUS while corr is in reset");
    tally.check(held.received && held.time - asked < 10 * MICROSECOND, "bus error answered %.3f us after the request",
                to_us(held.time - asked));
    harness.expect_status(client.read(SDRAM_BASE), STATUS_OK, "read CAPTURE_STATUS while corr is in reset");
    ethernet_basics(harness);

    // Restart the sample clock and aim a read at the first sys cycle after the bridge sees the release
    // The aim moves by the miss of the previous attempt, since the rx and corr clock phases shift it by a cycle
    // or two, and every further attempt stops the sample clock again.
    Femtoseconds correction = 0;
    bool hit = false;
    for (int attempt = 1; attempt <= 6 && !hit; attempt++) {
        if (attempt > 1) {
            bench.stop_sample_clock(true);
            bench.run_until([&] { return bench.corr_in_reset(); }, 100 * MICROSECOND);
        }
        bench.run_for(50 * MICROSECOND);
        bench.start_sample_clock();
        int mark = settle_cycles - 4000;
        bool settling = bench.run_until([&] { return bench.settle_count() >= mark; }, 5 * MILLISECOND);
        Femtoseconds predicted = bench.now() + (startup_release - startup_final) +
                                 static_cast<Femtoseconds>(settle_cycles - 1 - bench.settle_count()) * 8 * NANOSECOND;
        Femtoseconds launch = predicted - request_to_bridge + 4 * NANOSECOND + correction;
        if (!settling || launch <= bench.now()) {
            tally.fail("attempt %d: corr is not settling in time to aim a read at its release", attempt);
            break;
        }
        bench.run_until([&] { return bench.now() >= launch; }, 100 * MICROSECOND);
        bridge_released = NEVER;
        pending_rise = NEVER;
        Response aimed = client.read(CORR_STATUS);
        bench.run_until([&] { return bridge_released != NEVER; }, 100 * MICROSECOND);
        Femtoseconds offset = pending_rise - bridge_released;
        bool known = bridge_released != NEVER && pending_rise != NEVER;
        tally.note("attempt %d: the read reached the bridge %.1f ns after it saw the corr reset end, %s", attempt,
                   known ? static_cast<double>(offset) / NANOSECOND : 0.0, status_name(aimed.status));
        if (known && offset == 0) {
            hit = true;
            harness.expect_status(aimed, STATUS_OK, "read CORR_STATUS in the first cycle after the corr reset ends");
            tally.check(!aimed.words.empty() && aimed.words[0] == 1, "CORR_STATUS reads %08x after the release",
                        aimed.words.empty() ? 0 : aimed.words[0]);
        } else if (known && offset > 0) {
            harness.expect_status(aimed, STATUS_OK, "read CORR_STATUS after the corr reset ends");
            correction -= offset;
        } else if (known) {
            harness.expect_status(aimed, STATUS_BUS_ERROR, "read CORR_STATUS before the corr reset ends");
            correction -= offset;
        }
    }
    tally.check(hit, "a read reached the corr bridge in the first sys cycle after the corr reset ended");

    // Board reset, and a request whose first byte arrives in the first rx cycle after the resets end
    bench.set_board_reset(true);
    bench.run_for(1 * MICROSECOND);
    bench.set_board_reset(false);
    bench.run_until([&] { return bench.sys_in_reset(); }, 100 * MICROSECOND);
    harness.driver.hold = [&] { return bench.sys_in_reset() || bench.rx_in_reset(); };
    Request reopen;
    reopen.operation = OPEN;
    reopen.count = 0;
    reopen.address = 0x51515151;
    Response opened = client.send_once(reopen.payload(), OPEN, 0, reopen.address, 20 * MILLISECOND);
    harness.driver.hold = nullptr;
    tally.check(opened.received && opened.status == STATUS_OK,
                "open sent in the first rx cycle after the sys reset: %s", status_name(opened.status));
    if (opened.received) {
        client.session = opened.session;
        client.last_sequence = 0;
    }
    harness.expect_read(ID, 0x414E4953, "ID after the sys reset");
    harness.expect_status(client.read(SDRAM_BASE), STATUS_OK, "read CAPTURE_STATUS after the sys reset");

    harness.finish_checks();
    return 0;
}

// Disturb the first run in a window of sample counts, as far from every segment end as possible
uint64_t disturbance_sample(const CaseData& data, double low_ms, double high_ms) {
    uint64_t low = static_cast<uint64_t>(low_ms * SAMPLES_PER_MS);
    uint64_t high = static_cast<uint64_t>(high_ms * SAMPLES_PER_MS);
    uint64_t best = low, best_distance = 0;
    for (uint64_t sample = low; sample < high; sample += 512) {
        uint64_t distance = UINT64_MAX;
        for (uint64_t end : data.segment_ends)
            distance = std::min(distance, end > sample ? end - sample : sample - end);
        if (distance > best_distance) {
            best_distance = distance;
            best = sample;
        }
    }
    tally.note("disturbance at sample %llu, %.2f ms from the nearest segment end", static_cast<unsigned long long>(best),
               best_distance / SAMPLES_PER_MS);
    return best;
}

uint64_t disturbance = 0;

// First run up to the disturbance, with the records that must be complete before it
bool first_run(Harness& harness, CaseData& data, double low_ms, double high_ms) {
    disturbance = disturbance_sample(data, low_ms, high_ms);
    harness.bench.set_samples(0, &data.samples);
    harness.bench.set_samples(1, &data.samples);
    uint64_t required = disturbance - static_cast<uint64_t>(SAMPLES_PER_MS);
    harness.records.expect(0, data, required, disturbance, true, 0);
    harness.rings.expect(data);
    if (!harness.start() || !harness.wait_corr_running(0))
        return false;
    harness.run_host_lines(data, disturbance, false);
    return harness.wait_sample(disturbance);
}

// Run the whole case again after the restart
void second_run(Harness& harness, CaseData& data, int restart_count) {
    harness.expect_read(STATUS, 0x0000000F, "STATUS after the restart (corr running, locked, in range, link)");
    harness.records.expect(1, data, data.record_limit, data.record_limit, false, restart_count, true);
    harness.run_host_lines(data, UINT64_MAX, true);
    harness.bench.run_for(100 * MICROSECOND);
    finish_stream(harness);
}

// Disturbance checks common to both clock cases
int check_restart(Harness& harness, uint32_t cause_mask) {
    bool good;
    bool held = harness.bench.run_until([&] { return harness.bench.corr_in_reset(); }, 200 * MICROSECOND);
    tally.check(held, "corr reset asserted at %.3f us", to_us(harness.bench.now()));
    harness.expect_read(ID, 0x414E4953, "ID while corr is held");
    uint32_t restarts = harness.read_value(RESTART_COUNT, good);
    tally.check(good && restarts == 1, "RESTART_COUNT reads %u (expected 1)", restarts);
    uint32_t cause = harness.read_value(FAULT_CAUSE, good);
    tally.check(good && (cause & cause_mask) && !(cause & ~cause_mask), "FAULT_CAUSE reads %x (allowed bits %x)",
                cause, cause_mask);
    uint32_t status = harness.read_value(STATUS, good);
    tally.check(good && !(status & 1), "STATUS reads %08x, corr not running", status);
    return static_cast<int>(restarts);
}

// One extra and one missing sample clock edge in the middle of a segment
int clock_glitch(Harness& harness, CaseData& data) {
    if (!first_run(harness, data, 64.0, 80.0))
        return 1;
    tally.check(harness.records.valid_in_run(0) > 0, "%llu valid records before the glitch",
                static_cast<unsigned long long>(harness.records.valid_in_run(0)));
    tally.note("extra sample clock edge at sample %llu, missing edge 50 samples later",
               static_cast<unsigned long long>(harness.bench.sample_count()));
    harness.bench.mark_disturbed();
    harness.bench.add_extra_sample_edge();
    harness.bench.run_for(50 * 61 * NANOSECOND);
    harness.bench.drop_sample_edge();
    int restarts = check_restart(harness, 0x1);
    if (!harness.wait_corr_running(1))
        return 1;
    second_run(harness, data, restarts);
    return 0;
}

// One missing sample clock edge in the middle of a segment, with no extra edge
int clock_missing_edge(Harness& harness, CaseData& data) {
    if (!first_run(harness, data, 64.0, 80.0))
        return 1;
    tally.check(harness.records.valid_in_run(0) > 0, "%llu valid records before the missing edge",
                static_cast<unsigned long long>(harness.records.valid_in_run(0)));
    tally.note("missing sample clock edge at sample %llu", static_cast<unsigned long long>(harness.bench.sample_count()));
    harness.bench.mark_disturbed();
    if (harness.options.inject == "missing_edge_off")
        tally.note("injecting a bad input: the bench keeps every sample clock edge");
    else
        harness.bench.drop_sample_edge();
    int restarts = check_restart(harness, 0x1);

    // Ethernet answers while corr is held
    ethernet_basics(harness);
    tally.check(harness.bench.corr_in_reset(), "corr still held after the ARP and ICMP exchanges at %.3f us",
                to_us(harness.bench.now()));
    if (!harness.wait_corr_running(1))
        return 1;
    second_run(harness, data, restarts);
    return 0;
}

// Commits pending when the sample clock stops
int clock_loss_pending(Harness& harness, CaseData& data) {
    if (!first_run(harness, data, 25.0, 45.0))
        return 1;
    RegisterClient& client = harness.client;
    bool good;

    // Leave an update of slot 0 and an arming of slot 2 pending
    uint32_t epoch = harness.read_value(slot_register(0, EPOCH_COUNT), good);
    uint32_t segment = epoch / 20 + 40;
    harness.expect_status(client.write(slot_register(0, START_SEGMENT), segment), STATUS_OK, "write START_SEGMENT of slot 0");
    harness.expect_status(client.write(slot_register(0, COMMAND), 2), STATUS_OK, "commit an update of slot 0");
    uint64_t load = harness.bench.sample_count() + static_cast<uint64_t>(20 * SAMPLES_PER_MS);
    harness.expect_status(client.write(slot_register(2, LOAD_COUNT_LOW), static_cast<uint32_t>(load)), STATUS_OK,
                          "write LOAD_COUNT_LOW of slot 2");
    harness.expect_status(client.write(slot_register(2, LOAD_COUNT_HIGH), static_cast<uint32_t>(load >> 32)), STATUS_OK,
                          "write LOAD_COUNT_HIGH of slot 2");
    harness.expect_status(client.write(slot_register(2, COMMAND), 1), STATUS_OK, "commit an arming of slot 2");
    for (int slot : {0, 2}) {
        uint32_t value = harness.read_value(slot_register(slot, SET_STATUS), good);
        tally.check(good && (value & 2), "slot %d SET_STATUS %08x, commit pending", slot, value);
    }

    // Stop the sample clock and with it PLL 1
    tally.note("sample clock stops at sample %llu", static_cast<unsigned long long>(harness.bench.sample_count()));
    harness.bench.mark_disturbed();
    harness.bench.stop_sample_clock(true);
    int restarts = check_restart(harness, 0x7);
    harness.expect_status(client.read(slot_register(0, SET_STATUS)), STATUS_BUS_ERROR, "read SET_STATUS while corr is held");
    harness.bench.run_for(200 * MICROSECOND);
    harness.bench.start_sample_clock();
    if (!harness.wait_corr_running(1))
        return 1;

    // Both commits ended by the reset, then the case re-arms from cold
    harness.expect_read(slot_register(0, SET_STATUS), 0x00000014, "slot 0 SET_STATUS after the restart (result 5)");
    harness.expect_read(slot_register(2, SET_STATUS), 0x00000014, "slot 2 SET_STATUS after the restart (result 5)");
    second_run(harness, data, restarts);
    return 0;
}

}  // namespace

int run_scenario(Harness& harness, CaseData* data) {
    const std::string& scenario = harness.options.scenario;
    if (scenario == "model")
        return model_case(harness, *data);
    if (scenario == "duplicated_request")
        return duplicated_request(harness);
    if (scenario == "restarted_host")
        return restarted_host(harness);
    if (scenario == "access_at_reset")
        return access_at_reset(harness);
    if (scenario == "clock_glitch")
        return clock_glitch(harness, *data);
    if (scenario == "clock_loss_pending")
        return clock_loss_pending(harness, *data);
    if (scenario == "clock_missing_edge")
        return clock_missing_edge(harness, *data);
    if (int result = 1; run_capture_scenario(harness, data, result))
        return result;
    if (int result = 1; run_unit_scenario(harness, data, result))
        return result;
    if (int result = 1; run_reset_scenario(harness, data, result))
        return result;
    if (int result = 1; run_register_scenario(harness, data, result))
        return result;
    tally.fail("unknown scenario %s", scenario.c_str());
    return 1;
}
