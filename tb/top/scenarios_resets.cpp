// Resets of one domain, bad frames and transmit stalls
#include <algorithm>
#include <cstdio>
#include <cstring>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "Vaniseed_core.h"
#include "checks.h"
#include "force.h"
#include "harness.h"
#include "ports.h"
#include "signals.h"

namespace {

constexpr uint32_t FE_SPI_DATA = 0x0200;
constexpr uint32_t STATS_INTERVAL = 0x10020;
constexpr uint32_t STATS_INTERVAL_RESET = 0x00F9C180;
constexpr uint32_t CAPTURE_STATUS = 0x20000;
constexpr uint32_t CAPTURE_COMMAND = 0x20004;
constexpr uint32_t CAPTURE_CONFIG = 0x20008;
constexpr uint32_t CAPTURE_POST_WORDS = 0x2000C;
constexpr uint32_t WORDS_STORED = 0x20024;
constexpr int CAPTURE_REGISTERS = 18;

constexpr uint32_t INITIALIZED = 1u << 0;
constexpr uint32_t STREAM_SEEN = 1u << 1;
constexpr uint32_t RUNNING = 1u << 2;
constexpr uint32_t TRIGGERED = 1u << 3;
constexpr uint32_t DONE = 1u << 4;
constexpr uint32_t STREAM_LOST = 1u << 6;

constexpr uint32_t START = 1;
constexpr uint32_t TRIGGER = 2;

constexpr uint32_t SPI_WORD = 0x5A5A1234;

// Bench additions shared by the cases of this file
struct ResetBench {
    explicit ResetBench(Harness& given) : harness(given), force(given.bench), ports(given.bench, force) {
        if (injected("no_force")) {
            force.inert = true;
            tally.note("injecting a bad input: the bench does not force any reset");
        }
        harness.bench.after_step = [this] {
            force.step();
            ports.step();
            if (release_at != NEVER && harness.bench.now() >= release_at) {
                release_at = NEVER;
                force.release(release_domain);
            }
        };

        // Count the image's frames other than measurement datagrams
        auto dispatch = harness.monitor.on_frame;
        harness.monitor.on_frame = [this, dispatch](const Frame& frame) {
            const Bytes& bytes = frame.bytes;
            bool measurement = bytes.size() >= 42 && get16(&bytes[12]) == 0x0800 && bytes[23] == 17 &&
                               get16(&bytes[34]) == 7002;
            if (!measurement) {
                answers++;
                char text[160];
                bool udp = bytes.size() >= 58 && get16(&bytes[12]) == 0x0800 && bytes[23] == 17;
                std::snprintf(text, sizeof text, "type %04x, %zu bytes, to %s port %u, operation %02x status %u sequence %u",
                              get16(&bytes[12]), bytes.size(), udp ? ip_text(get32(&bytes[30])).c_str() : "?",
                              udp ? get16(&bytes[36]) : 0, udp ? bytes[44] : 0, udp ? bytes[45] : 0,
                              udp ? get32(&bytes[50]) : 0);
                last_answer = text;
            }
            if (bytes.size() >= 42 && get16(&bytes[12]) == 0x0800 && bytes[23] == 17 && get16(&bytes[34]) == READOUT_PORT)
                readout_datagrams++;
            dispatch(frame);
        };
    }

    ~ResetBench() { harness.bench.after_step = nullptr; }

    // Spoil the port check over 20 us of traffic when asked to
    void traffic_running() {
        if (harness.options.inject == "port_reset" && ports.spoil_from == NEVER) {
            ports.spoil_from = harness.bench.now();
            ports.spoil_until = harness.bench.now() + 20 * MICROSECOND;
            tally.note("injecting a bad input: the port check treats every far side as in reset for 20 us");
        }
    }

    bool injected(const char* what) const { return harness.options.inject == what; }

    Harness& harness;
    ResetForce force;
    PortMonitor ports;
    uint64_t answers = 0;
    uint64_t readout_datagrams = 0;
    uint64_t host_from = 0;
    std::string last_answer;
    Femtoseconds release_at = NEVER;
    Domain release_domain = Domain::SDRAM;
};

// Host lines of the model case from where the last call stopped up to a sample
bool stream_until(ResetBench& context, const CaseData& data, uint64_t sample) {
    CaseData part;
    part.directory = data.directory;
    for (const HostLine& line : data.host)
        if (line.kind != HostLine::END && line.sample >= context.host_from && line.sample < sample)
            part.host.push_back(line);
    context.host_from = sample;
    context.harness.run_host_lines(part, UINT64_MAX, false);
    return context.harness.wait_sample(sample);
}

uint32_t read_register(Harness& harness, uint32_t address) {
    bool good;
    uint32_t value = harness.read_value(address, good);
    if (!good)
        tally.fail("read %08x failed", address);
    return value;
}

bool write_register(Harness& harness, uint32_t address, uint32_t value, int status, const char* what) {
    return harness.expect_status(harness.client.write(address, value), status, what);
}

// Sample far from every segment end in a window of the first run
uint64_t quiet_sample(const CaseData& data, double low_ms, double high_ms) {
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
    return best;
}

uint64_t ms_samples(double ms) { return static_cast<uint64_t>(ms * SAMPLES_PER_MS); }


// Wait for the SDRAM initialization and a sample count in the capture FIFO
bool wait_capture_ready(Harness& harness, Femtoseconds limit) {
    Femtoseconds end = harness.bench.now() + limit;
    uint32_t status = 0;
    while (harness.bench.now() < end && !harness.bench.timed_out) {
        Response response = harness.client.read(CAPTURE_STATUS);
        status = response.words.empty() ? 0 : response.words[0];
        if (response.status == STATUS_OK && (status & (INITIALIZED | STREAM_SEEN)) == (INITIALIZED | STREAM_SEEN))
            break;
        harness.bench.run_for(20 * MICROSECOND);
    }
    return tally.check((status & (INITIALIZED | STREAM_SEEN)) == (INITIALIZED | STREAM_SEEN),
                       "CAPTURE_STATUS %08x: SDRAM initialized and sample stream seen at %.3f us", status,
                       to_us(harness.bench.now()));
}

bool start_capture(Harness& harness, int size_bits, uint32_t post_words) {
    bool good = write_register(harness, CAPTURE_CONFIG, size_bits, STATUS_OK, "write CAPTURE_CONFIG");
    good &= write_register(harness, CAPTURE_POST_WORDS, post_words, STATUS_OK, "write CAPTURE_POST_WORDS");
    good &= write_register(harness, CAPTURE_COMMAND, START, STATUS_OK, "start a capture");
    tally.note("capture of 2^%d words started near sample %llu", size_bits,
               static_cast<unsigned long long>(harness.bench.sample_count()));
    return good;
}

uint32_t wait_stopped(Harness& harness, Femtoseconds limit) {
    Femtoseconds end = harness.bench.now() + limit;
    uint32_t status = RUNNING;
    while (harness.bench.now() < end && !harness.bench.timed_out) {
        harness.bench.run_for(20 * MICROSECOND);
        status = read_register(harness, CAPTURE_STATUS);
        if (!(status & RUNNING))
            break;
    }
    tally.check(!(status & RUNNING), "capture stopped at %.3f us, CAPTURE_STATUS %08x", to_us(harness.bench.now()),
                status);
    return status;
}

// Frozen buffer of a triggered capture, about 2,000 words
struct Buffer {
    bool good = false;
    uint32_t status = 0;
    uint32_t oldest = 0;
    uint32_t stored = 0;
    uint64_t oldest_sample = 0;
    uint32_t refreshes = 0;

    uint32_t size() const { return 1u << ((status >> 24) & 0x1F); }
};

Buffer read_buffer(Harness& harness) {
    Buffer buffer;
    Response response = harness.client.read(CAPTURE_STATUS, CAPTURE_REGISTERS);
    if (!response.received || response.status != STATUS_OK || response.words.size() != CAPTURE_REGISTERS) {
        tally.fail("burst read of the capture registers: %s", status_name(response.status));
        return buffer;
    }
    buffer.good = true;
    buffer.status = response.words[0];
    buffer.oldest = response.words[8];
    buffer.stored = response.words[9];
    buffer.oldest_sample = static_cast<uint64_t>(response.words[11] & 0xFFFF) << 32 | response.words[10];
    buffer.refreshes = response.words[15];
    return buffer;
}

Buffer frozen_capture(Harness& harness, int size_bits = 12, Femtoseconds before = 60 * MICROSECOND,
                      uint32_t post_words = 1500) {
    if (!start_capture(harness, size_bits, post_words))
        return Buffer{};
    harness.bench.run_for(before);
    write_register(harness, CAPTURE_COMMAND, TRIGGER, STATUS_OK, "trigger the capture");
    wait_stopped(harness, 2 * MILLISECOND);
    Buffer buffer = read_buffer(harness);
    tally.check(buffer.good && (buffer.status & (TRIGGERED | DONE)) == (TRIGGERED | DONE) && buffer.stored > post_words,
                "frozen capture: CAPTURE_STATUS %08x, %u words stored from sample %llu", buffer.status, buffer.stored,
                static_cast<unsigned long long>(buffer.oldest_sample));
    return buffer;
}

// Words of a read-out against the samples of the run the capture took
uint64_t compare_words(const std::vector<uint32_t>& words, const Buffer& buffer, uint32_t first_offset,
                       const std::vector<uint16_t>& samples) {
    uint64_t bad = 0;
    for (size_t index = 0; index < words.size(); index++) {
        uint64_t sample = buffer.oldest_sample + 2 * (first_offset + index);
        uint32_t expected = sample + 1 < samples.size() ? samples[sample] | static_cast<uint32_t>(samples[sample + 1]) << 16
                                                        : ~words[index];
        bad += words[index] != expected;
    }
    return bad;
}

// One read-out request of up to 4,096 words, checked against the samples
bool read_out(ReadoutClient& client, const Buffer& buffer, uint32_t offset, int count,
              const std::vector<uint16_t>& samples, const char* what) {
    // Stop at the end of the buffer, where a later datagram may not start
    uint32_t address = (buffer.oldest + offset) & (buffer.size() - 1);
    count = static_cast<int>(std::min<uint32_t>(count, buffer.size() - address));
    uint32_t tag = client.send(address, count);
    ReadoutResult result = client.collect(tag, 600 * MICROSECOND);
    uint64_t bad = compare_words(result.words, buffer, offset, samples);
    return tally.check(result.complete && result.status == READOUT_OK && result.words.size() == static_cast<size_t>(count) &&
                           bad == 0,
                       "%s: %s, %zu of %d words, %llu differ from the samples", what,
                       readout_status_name(result.status), result.words.size(), count,
                       static_cast<unsigned long long>(bad));
}

// Expect no frame from the image other than measurement datagrams for a while
bool expect_silence(ResetBench& context, Femtoseconds duration, const char* what) {
    uint64_t before = context.answers;
    context.harness.bench.run_for(duration);
    uint64_t extra = context.answers - before;
    return tally.check(extra == 0, "%s: %llu frames from the image in %.0f us%s%s", what,
                       static_cast<unsigned long long>(extra), to_us(duration), extra ? ", the last " : "",
                       extra ? context.last_answer.c_str() : "");
}

// ICMP echo answered with its data
bool echo(Harness& harness, size_t bytes, uint16_t sequence, const char* what) {
    Bytes data;
    for (size_t index = 0; index < bytes; index++)
        data.push_back(static_cast<uint8_t>(index * 13 + sequence));
    harness.other_frames.clear();
    harness.driver.send(icmp_echo_request(harness.client.self(), harness.image.mac, harness.image.ip, 0x4242,
                                          sequence, data));
    bool answered = harness.bench.run_until([&] { return !harness.other_frames.empty(); }, 200 * MICROSECOND);
    bool good = false;
    if (answered) {
        const Bytes& reply = harness.other_frames.front().bytes;
        good = reply.size() == 42 + data.size() && reply[23] == 1 && reply[34] == 0 && get16(&reply[40]) == sequence &&
               std::memcmp(&reply[42], data.data(), data.size()) == 0;
    }
    harness.other_frames.clear();
    return tally.check(good, "%s: ICMP echo of %zu bytes answered", what, bytes);
}

// Records of one run in their own checker, for the run after a sys reset
std::unique_ptr<RecordChecker> second_checker(Harness& harness, const CaseData& data, uint64_t limit) {
    std::unique_ptr<RecordChecker> checker(new RecordChecker(harness.bench));
    checker->latency_limit = harness.records.latency_limit;
    checker->expect(harness.bench.sample_run() + 1, data, limit, limit, false, 0, true);
    return checker;
}

// Aim a read at the first sys cycle in which the corr bridge sees the end of the corr reset
// The release follows the supervisor's settle count, so each attempt stops the sample clock again and
// moves its aim by the miss of the one before.
void aim_at_corr_release(Harness& harness) {
    Bench& bench = harness.bench;
    Femtoseconds released = NEVER, pending_rise = NEVER, settle_end = NEVER;
    bool last_bridge = bench.corr_bridge_in_reset(), last_pending = bench.corr_bridge_pending();
    int settle_last = 0;
    harness.watch = [&] {
        bool bridge = bench.corr_bridge_in_reset();
        bool pending = bench.corr_bridge_pending();
        if (!bridge && last_bridge)
            released = bench.now();
        if (pending && !last_pending)
            pending_rise = bench.now();
        int settle = bench.settle_count();
        if (settle > settle_last)
            settle_end = bench.now();
        settle_last = settle;
        last_bridge = bridge;
        last_pending = pending;
    };

    // Calibrate from one restart and one read
    bench.mark_disturbed();
    bench.stop_sample_clock(true);
    bench.run_until([&] { return bench.corr_in_reset(); }, 200 * MICROSECOND);
    bench.run_for(30 * MICROSECOND);
    bench.start_sample_clock();
    released = NEVER;
    bench.run_until([&] { return released != NEVER; }, 3 * MILLISECOND);
    Femtoseconds release_delay = released - settle_end;
    int settle_cycles = settle_last + 1;
    bench.run_for(5 * MICROSECOND);
    pending_rise = NEVER;
    Femtoseconds asked = bench.now();
    harness.expect_status(harness.client.read(CORR_STATUS), STATUS_OK, "read CORR_STATUS to time the request path");
    Femtoseconds request_delay = pending_rise - asked;
    tally.note("corr bridge sees the release %.3f us after the settle count ends; a request reaches it %.3f us "
               "after it is queued", to_us(release_delay), to_us(request_delay));

    Femtoseconds correction = 0;
    bool hit = false;
    for (int attempt = 1; attempt <= 6 && !hit && !bench.timed_out; attempt++) {
        bench.mark_disturbed();
        bench.stop_sample_clock(true);
        bench.run_until([&] { return bench.corr_in_reset(); }, 200 * MICROSECOND);
        bench.run_for(30 * MICROSECOND);
        bench.start_sample_clock();
        int mark = settle_cycles - 3000;
        bool settling = bench.run_until([&] { return bench.settle_count() >= mark; }, 3 * MILLISECOND);
        Femtoseconds predicted = bench.now() + release_delay +
                                 static_cast<Femtoseconds>(settle_cycles - 1 - bench.settle_count()) * 8 * NANOSECOND;
        Femtoseconds launch = predicted - request_delay + 4 * NANOSECOND + correction;
        if (!settling || launch <= bench.now()) {
            tally.fail("attempt %d: corr is not settling in time to aim a read at its release", attempt);
            break;
        }
        bench.run_until([&] { return bench.now() >= launch; }, 100 * MICROSECOND);
        released = NEVER;
        pending_rise = NEVER;
        Response aimed = harness.client.read(CORR_STATUS);
        bench.run_until([&] { return released != NEVER; }, 100 * MICROSECOND);
        bool known = released != NEVER && pending_rise != NEVER;
        Femtoseconds offset = known ? pending_rise - released : 0;
        tally.note("attempt %d: the read reached the corr bridge %.1f ns after it saw the release, %s", attempt,
                   static_cast<double>(offset) / NANOSECOND, status_name(aimed.status));
        if (known && offset == 0) {
            hit = true;
            tally.check(aimed.received && aimed.status == STATUS_OK && !aimed.words.empty() && aimed.words[0] == 1,
                        "read CORR_STATUS in the first sys cycle after the corr reset ends: %s, %08x",
                        status_name(aimed.status), aimed.words.empty() ? 0 : aimed.words[0]);
        } else if (known) {
            harness.expect_status(aimed, offset > 0 ? STATUS_OK : STATUS_BUS_ERROR,
                                  offset > 0 ? "read CORR_STATUS after the release" : "read CORR_STATUS before the release");
            correction -= offset;
        }
    }
    tally.check(hit, "a read reached the corr bridge in the first sys cycle after the corr reset ended");
    harness.watch = nullptr;
}

// Aim a read at the first sys cycle in which the sdram bridge sees the end of a forced sdram reset
// The bench owns this release, so each attempt moves it by the miss of the one before.
void aim_at_sdram_release(ResetBench& context) {
    Harness& harness = context.harness;
    Bench& bench = harness.bench;
    auto* root = bench.top()->rootp;
    Femtoseconds released = NEVER, pending_rise = NEVER;
    bool last_bridge = TB_SDRAM_BRIDGE_IN_RESET(root), last_pending = TB_SDRAM_BRIDGE_PENDING(root);
    harness.watch = [&] {
        bool bridge = TB_SDRAM_BRIDGE_IN_RESET(root);
        bool pending = TB_SDRAM_BRIDGE_PENDING(root);
        if (!bridge && last_bridge)
            released = bench.now();
        if (pending && !last_pending)
            pending_rise = bench.now();
        last_bridge = bridge;
        last_pending = pending;
    };

    // Time the request path and the bridge's view of a release
    pending_rise = NEVER;
    Femtoseconds asked = bench.now();
    harness.expect_status(harness.client.read(CAPTURE_STATUS), STATUS_OK, "read CAPTURE_STATUS to time the request path");
    Femtoseconds request_delay = pending_rise - asked;
    context.force.assert_reset(Domain::SDRAM);
    bench.run_for(2 * MICROSECOND);
    released = NEVER;
    context.force.release(Domain::SDRAM);
    bench.run_until([&] { return released != NEVER; }, 20 * MICROSECOND);
    Femtoseconds release_delay = released - context.force.released_at(Domain::SDRAM);
    tally.note("sdram bridge sees a release %.3f us after it; a request reaches the bridge %.3f us after it is queued",
               to_us(release_delay), to_us(request_delay));

    Femtoseconds correction = 0;
    bool hit = false;
    for (int attempt = 1; attempt <= 8 && !hit && !bench.timed_out; attempt++) {
        bench.run_for(3 * MICROSECOND);
        context.force.assert_reset(Domain::SDRAM);
        bench.run_for(2 * MICROSECOND);
        released = NEVER;
        pending_rise = NEVER;
        context.release_domain = Domain::SDRAM;
        context.release_at = bench.now() + request_delay - release_delay + correction;
        Response aimed = harness.client.read(CAPTURE_STATUS);
        bench.run_until([&] { return released != NEVER && !context.force.held(Domain::SDRAM); }, 20 * MICROSECOND);
        bool known = released != NEVER && pending_rise != NEVER;
        Femtoseconds offset = known ? pending_rise - released : 0;
        tally.note("attempt %d: the read reached the sdram bridge %.1f ns after it saw the release, %s", attempt,
                   static_cast<double>(offset) / NANOSECOND, status_name(aimed.status));
        if (known && offset == 0) {
            hit = true;
            harness.expect_status(aimed, STATUS_OK, "read CAPTURE_STATUS in the first sys cycle after the sdram reset ends");
        } else if (known) {
            harness.expect_status(aimed, offset > 0 ? STATUS_OK : STATUS_BUS_ERROR,
                                  offset > 0 ? "read CAPTURE_STATUS after the release"
                                             : "read CAPTURE_STATUS before the release");
            correction += offset;
        }
    }
    tally.check(hit, "a read reached the sdram bridge in the first sys cycle after the sdram reset ended");
    harness.watch = nullptr;
}

// Every stream check at the end of a case
void finish_case(ResetBench& context, const std::vector<std::string>& ports, RecordChecker* second = nullptr) {
    Harness& harness = context.harness;
    harness.expect_read(MEASUREMENT_DROPS, 0, "MEASUREMENT_DROPS");
    if (second)
        second->finish();
    context.ports.finish(ports);
    harness.finish_checks();
}

// Corr and sample reset by one extra sample clock edge, with the stream, a capture and register traffic
int reset_corr_alone(Harness& harness, CaseData& data) {
    ResetBench context(harness);
    uint64_t disturbance = quiet_sample(data, 28.0, 34.0);
    harness.bench.set_samples(0, &data.samples);
    harness.bench.set_samples(1, &data.samples);
    harness.records.expect(0, data, disturbance - ms_samples(1.0), disturbance, true, 0);
    if (!harness.start() || !harness.wait_corr_running(0) || !stream_until(context, data, disturbance - ms_samples(3.0)))
        return 1;
    wait_capture_ready(harness, 2 * MILLISECOND);
    context.traffic_running();

    // Values that the reset must keep and clear
    write_register(harness, FE_SPI_DATA, SPI_WORD, STATUS_OK, "write FE_SPI_DATA");
    write_register(harness, STATS_INTERVAL, 2000000, STATUS_OK, "write STATS_INTERVAL 2,000,000");
    start_capture(harness, 14, 16000);
    if (!stream_until(context, data, disturbance))
        return 1;
    uint32_t session = harness.client.session;

    // One extra edge breaks the edge spacing, and the supervisor resets corr and sample together
    tally.note("extra sample clock edge at sample %llu, with the capture running",
               static_cast<unsigned long long>(harness.bench.sample_count()));
    harness.bench.mark_disturbed();
    harness.bench.add_extra_sample_edge();
    bool held = harness.bench.run_until([&] { return harness.bench.corr_in_reset(); }, 200 * MICROSECOND);
    tally.check(held, "corr reset asserted at %.3f us", to_us(harness.bench.now()));

    // Corr answers bus error at once, everything else stays up
    Femtoseconds asked = harness.bench.now();
    Response corr = harness.client.read(CORR_STATUS);
    harness.expect_status(corr, STATUS_BUS_ERROR, "read CORR_STATUS while corr is in reset");
    tally.check(corr.received && corr.time - asked < 10 * MICROSECOND, "bus error %.3f us after the request",
                to_us(corr.time - asked));
    harness.expect_read(FE_SPI_DATA, SPI_WORD, "FE_SPI_DATA while corr is in reset");
    harness.expect_read(STREAM_CONTROL, 0x80000000u | harness.stream.port, "STREAM_CONTROL while corr is in reset");
    harness.expect_read(RESTART_COUNT, 1, "RESTART_COUNT");
    uint32_t cause = read_register(harness, FAULT_CAUSE);
    tally.check(cause & 1, "FAULT_CAUSE %x names the edge spacing", cause);
    tally.check(harness.client.session == session, "the session %08x stays open", session);
    echo(harness, 200, 1, "while corr is in reset");

    // The capture stopped on the lost stream and its words stay readable
    Buffer lost = read_buffer(harness);
    tally.check(lost.good && (lost.status & (RUNNING | STREAM_LOST)) == STREAM_LOST && lost.stored > 0,
                "CAPTURE_STATUS %08x after the corr reset: stopped on a lost stream, %u words stored", lost.status,
                lost.stored);
    if (lost.stored >= 512)
        read_out(harness.readout, lost, lost.stored - 512, 512, data.samples, "read-out while corr is in reset");

    // The restart clears the corr registers and ends every commit with result 5
    if (!harness.wait_corr_running(1))
        return 1;
    harness.expect_read(STATS_INTERVAL, STATS_INTERVAL_RESET, "STATS_INTERVAL after the restart");
    harness.expect_read(slot_register(0, SET_STATUS), 0x00000014, "slot 0 SET_STATUS after the restart (result 5)");
    harness.expect_read(FE_SPI_DATA, SPI_WORD, "FE_SPI_DATA after the restart");
    uint32_t status = read_register(harness, CAPTURE_STATUS);
    tally.check((status & (INITIALIZED | STREAM_LOST)) == (INITIALIZED | STREAM_LOST),
                "CAPTURE_STATUS %08x after the restart: SDRAM still initialized, the lost capture still reported",
                status);

    // The stream goes on once the host arms the slots again
    uint64_t second_end = ms_samples(26.0);
    harness.records.expect(1, data, second_end - ms_samples(1.5), second_end, false, 1, true);
    context.host_from = 0;
    if (!stream_until(context, data, second_end))
        return 1;
    harness.bench.run_for(600 * MICROSECOND);
    harness.expect_read(MEASUREMENT_DROPS, 0, "MEASUREMENT_DROPS before the aimed reads");

    // Stop the stream, then aim reads at the release of further corr resets
    write_register(harness, STREAM_CONTROL, harness.stream.port, STATUS_OK, "disable the stream");
    aim_at_corr_release(harness);
    finish_case(context, {"corr bridge request", "corr bridge ok", "event FIFO 0 read", "event FIFO 1 read",
                          "event FIFO 2 read", "event FIFO 3 read", "sample FIFO", "capture FIFO read"});
    return 0;
}

// Sys reset alone, with the stream, read-out requests held and a frozen capture
int reset_sys_alone(Harness& harness, CaseData& data) {
    ResetBench context(harness);
    uint64_t disturbance = quiet_sample(data, 28.0, 34.0);
    harness.bench.set_samples(0, &data.samples);
    harness.bench.set_samples(1, &data.samples);
    harness.records.expect(0, data, disturbance - ms_samples(1.0), disturbance, true, 0);
    if (!harness.start() || !harness.wait_corr_running(0) || !stream_until(context, data, disturbance - ms_samples(3.0)))
        return 1;
    wait_capture_ready(harness, 2 * MILLISECOND);
    context.traffic_running();
    write_register(harness, FE_SPI_DATA, SPI_WORD, STATUS_OK, "write FE_SPI_DATA");
    Buffer buffer = frozen_capture(harness);
    if (!stream_until(context, data, disturbance))
        return 1;

    // Two read-out requests in flight when sys resets
    harness.readout.send(buffer.oldest, 2048);
    harness.readout.send(buffer.oldest, 2048);
    harness.bench.run_until([&] { return context.readout_datagrams > 0; }, 100 * MICROSECOND);
    uint32_t old_session = harness.client.session;
    std::unique_ptr<RecordChecker> checker = second_checker(harness, data, ms_samples(24.0));

    // The image resets sys only after PLL 2, together with rx and sdram, so the bench forces sys alone
    // Assert it between two frames, since a reset cuts the frame on the wire short.
    harness.bench.run_until([&] { return harness.monitor.busy(); }, 20 * MICROSECOND);
    harness.bench.run_until([&] { return !harness.monitor.busy(); }, 20 * MICROSECOND);
    uint64_t datagrams_before = context.readout_datagrams;
    context.force.assert_reset(Domain::SYS);
    harness.record_sink = checker.get();
    Request lost_request = harness.client.next(READ, ID, 1);
    Response lost = harness.client.send_once(lost_request.payload(), READ, lost_request.sequence, ID, 4 * MICROSECOND);
    tally.check(!lost.received, "no answer to a request while sys is in reset");
    harness.bench.run_for(2 * MICROSECOND);
    context.force.release(Domain::SYS);

    // A request whose first byte arrives in the first rx cycle after the release
    harness.driver.hold = [&] { return context.force.in_reset(Domain::SYS) || context.force.held(Domain::SYS); };
    Request stale = harness.client.next(READ, ID, 1);
    Response after = harness.client.send_once(stale.payload(), READ, stale.sequence, ID, 100 * MICROSECOND);
    harness.driver.hold = nullptr;
    tally.check(after.received && after.status == STATUS_BAD_SESSION,
                "request of the old session in the first rx cycle after the sys reset: %s", status_name(after.status));
    bool reopened = harness.client.open(0x0A0B0C0D);
    tally.check(reopened && harness.client.session != old_session, "open after the sys reset: session %08x (was %08x)",
                harness.client.session, old_session);

    // Sys registers back at their reset values, corr held, sdram untouched
    harness.expect_read(FE_SPI_DATA, 0, "FE_SPI_DATA after the sys reset");
    harness.expect_read(STREAM_CONTROL, 0, "STREAM_CONTROL after the sys reset");
    harness.expect_read(RESTART_COUNT, 0, "RESTART_COUNT after the sys reset");
    harness.expect_status(harness.client.read(CORR_STATUS), STATUS_BUS_ERROR, "read CORR_STATUS while corr is held");
    Buffer kept = read_buffer(harness);
    // The corr reset that follows clears the sample stream seen bit
    tally.check(kept.good && (kept.status | STREAM_SEEN) == buffer.status && kept.stored == buffer.stored &&
                    kept.oldest == buffer.oldest && kept.refreshes > buffer.refreshes,
                "capture registers kept over the sys reset: CAPTURE_STATUS %08x (%08x before), %u words, %u refreshes "
                "(%u before)", kept.status, buffer.status, kept.stored, kept.refreshes, buffer.refreshes);
    harness.bench.run_for(100 * MICROSECOND);
    uint64_t late = context.readout_datagrams - datagrams_before;
    tally.check(late == 0, "%llu read-out datagrams after the sys reset",
                static_cast<unsigned long long>(late));

    // The held requests stay open in the first client, so a second one reads after the reset
    Endpoint self = harness.client.self();
    ReadoutClient fresh(harness.bench, harness.driver, {self.mac, self.ip, 7014},
                        {harness.image.mac, harness.image.ip, READOUT_PORT});
    harness.readout_clients.push_back(&fresh);
    read_out(fresh, buffer, 0, 1024, data.samples, "read-out after the sys reset");
    harness.readout_clients.pop_back();

    // The stream goes on after the host configures it and arms again
    if (!harness.configure_stream() || !harness.wait_corr_running(1))
        return 1;
    context.host_from = 0;
    if (!stream_until(context, data, ms_samples(25.0)))
        return 1;
    harness.bench.run_for(600 * MICROSECOND);
    finish_case(context, {"corr bridge target", "sdram bridge target", "event FIFO 0 write", "event FIFO 1 write",
                          "event FIFO 2 write", "event FIFO 3 write", "frame FIFO write", "measurement queue",
                          "fetch start"},
                checker.get());
    harness.record_sink = nullptr;
    return 0;
}

// Rx reset alone in the middle of a request, with the stream and a capture running
int reset_rx_alone(Harness& harness, CaseData& data) {
    ResetBench context(harness);
    uint64_t disturbance = quiet_sample(data, 28.0, 34.0);
    uint64_t end = quiet_sample(data, 44.0, 48.0);
    harness.bench.set_samples(0, &data.samples);
    harness.records.expect(0, data, end - ms_samples(1.0), end, false, 0);
    if (!harness.start() || !harness.wait_corr_running(0) || !stream_until(context, data, disturbance - ms_samples(1.0)))
        return 1;
    wait_capture_ready(harness, 2 * MILLISECOND);
    context.traffic_running();
    write_register(harness, FE_SPI_DATA, SPI_WORD, STATUS_OK, "write FE_SPI_DATA");
    start_capture(harness, 14, 16000);
    if (!stream_until(context, data, disturbance))
        return 1;

    // Cut a write request by the reset, about half way through its frame
    // The image resets rx only with sys, so the bench forces rx alone.
    harness.bench.run_until([&] { return harness.driver.idle(); }, 20 * MICROSECOND);
    Request cut = harness.client.next(WRITE, FE_SPI_DATA, 1, {0x0BADF00D});
    uint64_t sent = harness.driver.frames_sent();
    harness.driver.send(udp_frame(harness.client.self(), harness.image, cut.payload()));
    harness.bench.run_for(300 * NANOSECOND);
    tally.check(harness.driver.frames_sent() == sent, "the write request is still on the line when rx resets");
    context.force.assert_reset(Domain::RX);
    harness.bench.run_for(2 * MICROSECOND);
    uint64_t answers = context.answers;

    // A request in the first rx cycle after the release, of the same session
    context.force.release(Domain::RX);
    harness.driver.hold = [&] { return context.force.in_reset(Domain::RX) || context.force.held(Domain::RX); };
    Request read = harness.client.next(READ, FE_SPI_DATA, 1);
    Response first = harness.client.send_once(read.payload(), READ, read.sequence, FE_SPI_DATA, 100 * MICROSECOND);
    harness.driver.hold = nullptr;
    if (first.received)
        harness.client.last_sequence = read.sequence;
    harness.bench.run_for(40 * MICROSECOND);
    tally.check(context.answers - answers == 1, "%llu answers to the cut write and the read after it (the read only)",
                static_cast<unsigned long long>(context.answers - answers));
    tally.check(first.received && first.status == STATUS_OK && first.words.size() == 1 && first.words[0] == SPI_WORD,
                "read FE_SPI_DATA in the first rx cycle after the rx reset: %s, %08x (the cut write not executed)",
                status_name(first.status), first.words.empty() ? 0 : first.words[0]);

    // Everything behind the frame FIFO stays up
    harness.expect_read(RESTART_COUNT, 0, "RESTART_COUNT after the rx reset");
    uint32_t status = read_register(harness, CAPTURE_STATUS);
    tally.check(status & RUNNING, "CAPTURE_STATUS %08x: the capture still runs", status);
    tally.check(harness.bench.sample_run() == 0, "corr ran on through the rx reset");
    echo(harness, 1472, 2, "after the rx reset");
    write_register(harness, CAPTURE_COMMAND, TRIGGER, STATUS_OK, "trigger the capture");
    wait_stopped(harness, 3 * MILLISECOND);
    Buffer buffer = read_buffer(harness);
    read_out(harness.readout, buffer, 0, 4096, data.samples, "read-out after the rx reset");

    if (!stream_until(context, data, end))
        return 1;
    harness.bench.run_for(600 * MICROSECOND);
    finish_case(context, {"frame FIFO read"});
    return 0;
}

// Sdram reset alone during a capture, during a read-out, and at a register access
int reset_sdram_alone(Harness& harness, CaseData& data) {
    ResetBench context(harness);
    uint64_t disturbance = quiet_sample(data, 26.0, 30.0);
    uint64_t end = quiet_sample(data, 44.0, 48.0);
    harness.require_sdram = true;
    harness.bench.set_samples(0, &data.samples);
    harness.records.expect(0, data, end - ms_samples(1.0), end, false, 0);
    if (!harness.start() || !harness.wait_corr_running(0) || !stream_until(context, data, disturbance))
        return 1;
    wait_capture_ready(harness, 2 * MILLISECOND);
    context.traffic_running();
    uint32_t session = harness.client.session;

    // A capture running when sdram resets
    // The image resets sdram only with sys, so the bench forces sdram alone.
    start_capture(harness, 14, 16000);
    harness.bench.run_for(100 * MICROSECOND);
    uint64_t inits = harness.sdram.initializations();
    context.force.assert_reset(Domain::SDRAM);
    Femtoseconds asked = harness.bench.now();
    Response held = harness.client.read(CAPTURE_STATUS);
    harness.expect_status(held, STATUS_BUS_ERROR, "read CAPTURE_STATUS while sdram is in reset");
    tally.check(held.received && held.time - asked < 10 * MICROSECOND, "bus error %.3f us after the request",
                to_us(held.time - asked));
    ReadoutResponse refused = harness.readout.read(0, 16);
    tally.check(refused.received && refused.status == READOUT_NOT_READY,
                "read-out request while sdram is in reset: %s", readout_status_name(refused.status));
    context.force.release(Domain::SDRAM);
    harness.bench.run_for(5 * MICROSECOND);

    // Every capture register clears, and a start waits for the initialization and a sample count
    Buffer cleared = read_buffer(harness);
    tally.check(cleared.good && (cleared.status & ~STREAM_SEEN) == 0 && cleared.stored == 0,
                "capture registers after the sdram reset: CAPTURE_STATUS %08x, %u words stored", cleared.status,
                cleared.stored);
    write_register(harness, CAPTURE_COMMAND, START, STATUS_REFUSED, "start before the SDRAM is initialized again");
    tally.check(harness.client.session == session, "the session %08x stays open", session);
    harness.expect_read(RESTART_COUNT, 0, "RESTART_COUNT after the sdram reset");
    wait_capture_ready(harness, 2 * MILLISECOND);
    tally.check(harness.sdram.initializations() == inits + 1, "the SDRAM model saw %llu initializations (%llu before)",
                static_cast<unsigned long long>(harness.sdram.initializations()),
                static_cast<unsigned long long>(inits));

    // A read-out in flight when sdram resets ends with not ready
    Buffer buffer = frozen_capture(harness);
    uint32_t tag = harness.readout.send(buffer.oldest, 4096);
    uint64_t datagrams = context.readout_datagrams;
    harness.bench.run_until([&] { return context.readout_datagrams >= datagrams + 2; }, 200 * MICROSECOND);
    context.force.assert_reset(Domain::SDRAM);
    harness.bench.run_for(2 * MICROSECOND);
    context.force.release(Domain::SDRAM);
    ReadoutResult result = harness.readout.collect(tag, 200 * MICROSECOND);
    uint64_t bad = compare_words(result.words, buffer, 0, data.samples);
    tally.check(result.complete && result.status == READOUT_NOT_READY && result.words.size() < 4096 && bad == 0,
                "read-out cut by the sdram reset: %s after %zu words in %d datagrams, %llu words differ",
                readout_status_name(result.status), result.words.size(), result.datagrams,
                static_cast<unsigned long long>(bad));
    harness.expect_read(WORDS_STORED, 0, "WORDS_STORED after the sdram reset");

    // Reads aimed at the release, then the capture works again
    aim_at_sdram_release(context);
    wait_capture_ready(harness, 2 * MILLISECOND);
    start_capture(harness, 12, 1500);
    write_register(harness, CAPTURE_COMMAND, TRIGGER, STATUS_OK, "trigger the capture");
    wait_stopped(harness, 800 * MICROSECOND);
    Buffer again = read_buffer(harness);
    read_out(harness.readout, again, 0, 1024, data.samples, "read-out after the sdram resets");

    if (!stream_until(context, data, end))
        return 1;
    harness.bench.run_for(600 * MICROSECOND);
    tally.check(harness.bench.sample_run() == 0, "corr ran on through the sdram resets");
    finish_case(context, {"sdram bridge request", "sdram bridge ok", "capture FIFO write", "fetch request", "fetch ok"});
    return 0;
}

// Board reset in mid-traffic
int reset_board(Harness& harness, CaseData& data) {
    ResetBench context(harness);
    uint64_t disturbance = quiet_sample(data, 28.0, 34.0);
    harness.bench.set_samples(0, &data.samples);
    harness.bench.set_samples(1, &data.samples);
    harness.records.expect(0, data, disturbance - ms_samples(1.0), disturbance, true, 0);
    if (!harness.start() || !harness.wait_corr_running(0) || !stream_until(context, data, disturbance - ms_samples(3.0)))
        return 1;
    wait_capture_ready(harness, 2 * MILLISECOND);
    context.traffic_running();
    write_register(harness, FE_SPI_DATA, SPI_WORD, STATUS_OK, "write FE_SPI_DATA");
    Buffer buffer = frozen_capture(harness);
    if (!stream_until(context, data, disturbance))
        return 1;
    std::unique_ptr<RecordChecker> checker = second_checker(harness, data, ms_samples(24.0));

    // Pulse the board reset between two frames, since a reset cuts the frame on the wire short
    harness.bench.run_until([&] { return !harness.monitor.busy(); }, 20 * MICROSECOND);
    harness.record_sink = checker.get();
    harness.bench.set_board_reset(true);
    harness.bench.run_for(1 * MICROSECOND);
    harness.bench.set_board_reset(false);
    bool entered = harness.bench.run_until([&] { return harness.bench.sys_in_reset(); }, 100 * MICROSECOND);
    bool phy_reset = false;
    harness.driver.hold = [&] {
        phy_reset |= harness.bench.top()->phy_reset_n == 0;
        return harness.bench.sys_in_reset() || harness.bench.rx_in_reset();
    };
    Request open;
    open.operation = OPEN;
    open.count = 0;
    open.address = 0x61626364;
    Response opened = harness.client.send_once(open.payload(), OPEN, 0, open.address, 20 * MILLISECOND);
    harness.driver.hold = nullptr;
    tally.check(entered && opened.received && opened.status == STATUS_OK,
                "open in the first rx cycle after the board reset: %s", status_name(opened.status));
    if (opened.received) {
        harness.client.session = opened.session;
        harness.client.last_sequence = 0;
        harness.client.nonce = open.address;
    }
    tally.check(phy_reset || harness.bench.top()->phy_reset_n == 0, "phy_reset_n is low again after the board reset");

    // Every domain restarts
    harness.expect_read(FE_SPI_DATA, 0, "FE_SPI_DATA after the board reset");
    harness.expect_read(STREAM_CONTROL, 0, "STREAM_CONTROL after the board reset");
    harness.expect_read(RESTART_COUNT, 0, "RESTART_COUNT after the board reset");
    harness.expect_status(harness.client.read(CORR_STATUS), STATUS_BUS_ERROR, "read CORR_STATUS while corr is held");
    Buffer cleared = read_buffer(harness);
    tally.check(cleared.good && cleared.stored == 0 && !(cleared.status & (TRIGGERED | DONE)) && buffer.stored > 0,
                "capture registers after the board reset: CAPTURE_STATUS %08x, %u words stored (%u before)",
                cleared.status, cleared.stored, buffer.stored);
    if (!harness.configure_stream() || !harness.wait_corr_running(1) || !wait_capture_ready(harness, 2 * MILLISECOND))
        return 1;
    context.host_from = 0;
    if (!stream_until(context, data, ms_samples(25.0)))
        return 1;
    harness.bench.run_for(600 * MICROSECOND);
    finish_case(context, {"corr bridge target", "sdram bridge target", "event FIFO 0", "frame FIFO", "sample FIFO",
                          "capture FIFO"},
                checker.get());
    harness.record_sink = nullptr;
    return 0;
}

// Frames for the bad frame case
Bytes frame_with_fcs(const Bytes& frame, bool pad) {
    Bytes body = frame;
    if (pad && body.size() < 60)
        body.resize(60, 0);
    Bytes bytes(7, 0x55);
    bytes.push_back(0xD5);
    uint32_t fcs = crc32(body.data(), body.size());
    bytes.insert(bytes.end(), body.begin(), body.end());
    for (int index = 0; index < 4; index++)
        bytes.push_back((fcs >> (8 * index)) & 0xFF);
    return bytes;
}

// Bad frames in mid-stream, each followed by a good request
int bad_frames(Harness& harness, CaseData& data) {
    ResetBench context(harness);
    uint64_t end = quiet_sample(data, 44.0, 48.0);
    harness.bench.set_samples(0, &data.samples);
    harness.records.expect(0, data, end - ms_samples(1.0), end, false, 0);
    if (!harness.start() || !harness.wait_corr_running(0))
        return 1;
    if (!stream_until(context, data, ms_samples(26.0)))
        return 1;
    write_register(harness, FE_SPI_DATA, SPI_WORD, STATUS_OK, "write FE_SPI_DATA");
    RegisterClient& client = harness.client;
    Endpoint self = client.self();
    bool spoil = context.injected("bad_frame");

    // Each bad frame carries a write of FE_SPI_DATA with the next sequence number, so executing it would show
    auto attempt = [&](const char* what, const std::function<Bytes(const Bytes& payload)>& make, bool cut) {
        harness.bench.run_until([&] { return harness.driver.idle(); }, 50 * MICROSECOND);
        Request write = client.next(WRITE, FE_SPI_DATA, 1, {0xBAD00000u | client.last_sequence});
        Bytes wire = make(write.payload());
        uint64_t sent = harness.driver.frames_sent();
        harness.driver.send_wire(wire);
        if (cut) {
            // Stop the receive clock just after the last byte given, as a PHY that loses RXC in mid-frame
            harness.bench.run_until([&] { return harness.driver.frames_sent() > sent; }, 50 * MICROSECOND);
            harness.bench.stop_receive_clock();
            harness.bench.run_for(20 * MICROSECOND);
            harness.bench.start_receive_clock();
        }
        // Open again after an answer, since the sequence numbers of the request and the image then differ
        if (!expect_silence(context, 60 * MICROSECOND, what))
            tally.check(client.open(client.nonce + 1), "open again after the answer to the %s", what);
        Request read = client.next(READ, FE_SPI_DATA, 1);
        Response response = client.exchange(read);
        if (response.received && response.status == STATUS_OK)
            client.last_sequence = read.sequence;
        tally.check(response.received && response.status == STATUS_OK && response.words.size() == 1 &&
                        response.words[0] == SPI_WORD,
                    "good request after the %s: %s, FE_SPI_DATA %08x", what, status_name(response.status),
                    response.words.empty() ? 0 : response.words[0]);
    };
    Endpoint image = harness.image;
    attempt("frame with a bad FCS", [&](const Bytes& payload) {
        Bytes wire = wire_bytes(udp_frame(self, image, payload));
        if (!spoil)
            wire.back() ^= 0x01;
        return wire;
    }, false);
    attempt("runt of 62 bytes with a good FCS", [&](const Bytes&) {
        Request read = client.next(READ, FE_SPI_DATA, 1);
        return frame_with_fcs(udp_frame(self, image, read.payload()), false);
    }, false);
    attempt("frame to another MAC address", [&](const Bytes& payload) {
        Endpoint other = image;
        other.mac[5] ^= 0x02;
        return wire_bytes(udp_frame(self, other, payload));
    }, false);
    attempt("frame to another IPv4 address", [&](const Bytes& payload) {
        Endpoint other = image;
        other.ip ^= 0x03;
        return wire_bytes(udp_frame(self, other, payload));
    }, false);
    attempt("datagram to UDP port 7003", [&](const Bytes& payload) {
        Endpoint other = image;
        other.port = 7003;
        return wire_bytes(udp_frame(self, other, payload));
    }, false);
    attempt("frame cut by the loss of the receive clock", [&](const Bytes& payload) {
        Bytes wire = wire_bytes(udp_frame(self, image, payload));
        wire.resize(wire.size() - 6);
        return wire;
    }, true);

    // Oversize: a register datagram padded to a frame of 1,519 bytes, which would get bad request if taken
    // A frame of 1,518 bytes, the longest allowed, shows the boundary and is answered with bad request.
    for (size_t length : {static_cast<size_t>(1519), static_cast<size_t>(1518)}) {
        Request write = client.next(WRITE, FE_SPI_DATA, 1, {0xBAD10000u | client.last_sequence});
        Bytes payload = write.payload();
        payload.resize(length - 4 - 42, 0);
        harness.bench.run_until([&] { return harness.driver.idle(); }, 50 * MICROSECOND);
        Response response = client.send_once(payload, WRITE, write.sequence, FE_SPI_DATA, 100 * MICROSECOND);
        if (length == 1518) {
            tally.check(response.received && response.status == STATUS_BAD_REQUEST,
                        "frame of 1,518 bytes taken: %s (a request with trailing bytes)", status_name(response.status));
        } else {
            tally.check(!response.received, "frame of 1,519 bytes dropped: %s", status_name(response.status));
        }
    }

    // Whether bad request uses up its sequence number is not specified, so open again
    tally.check(client.open(0x77770001), "open again after the bad request");
    harness.expect_read(FE_SPI_DATA, SPI_WORD, "FE_SPI_DATA after every bad frame");
    echo(harness, 64, 3, "after the bad frames");

    if (!stream_until(context, data, end))
        return 1;
    harness.bench.run_for(600 * MICROSECOND);
    finish_case(context, {});
    return 0;
}

// Measurement queue under read-out, register and ICMP load
int transmit_stall(Harness& harness, CaseData& data) {
    ResetBench context(harness);
    harness.require_sdram = true;
    harness.bench.set_samples(0, &data.samples);
    harness.records.expect(0, data, data.record_limit, data.record_limit, false, 0);
    if (!harness.start() || !harness.wait_corr_running(0))
        return 1;

    // Take the capture in the first pause of the host lines that is long enough
    uint64_t pause = 0;
    for (size_t index = 1; index < data.host.size() && pause == 0; index++)
        if (data.host[index].sample - data.host[index - 1].sample > ms_samples(1.4))
            pause = data.host[index - 1].sample + 1;
    if (pause == 0) {
        tally.fail("the case's host lines have no pause of 1.4 ms for the capture");
        return 1;
    }
    if (!stream_until(context, data, pause) || !wait_capture_ready(harness, 2 * MILLISECOND))
        return 1;
    Buffer buffer = frozen_capture(harness, 13, 300 * MICROSECOND, 4500);
    if (buffer.stored < READOUT_MAX_WORDS)
        return 1;

    // Two read-out requests of 4,096 words in flight at all times, and an ICMP echo of 1,472 bytes every 2 ms
    // Only the status and the word count of each datagram are checked here, the words by other cases. An echo
    // reply that waits behind the read-out holds up the register requests behind it, so denser echoes make
    // the host lines late.
    struct Open {
        uint32_t tag;
        int remaining;
    };
    std::vector<Open> open;
    uint64_t requests = 0, not_ok = 0, short_datagrams = 0, echoes = 0, replies = 0;
    Femtoseconds echo_sent = NEVER, echo_worst = 0, next_echo = 0;
    Bytes echo_data(1472);
    for (size_t index = 0; index < echo_data.size(); index++)
        echo_data[index] = static_cast<uint8_t>(index * 7);
    harness.watch = [&] {
        ReadoutResponse response;
        while (harness.readout.take(response)) {
            not_ok += response.status != READOUT_OK;
            short_datagrams += response.status == READOUT_OK && response.count != READOUT_DATAGRAM_WORDS;
            for (auto item = open.begin(); item != open.end(); ++item) {
                if (item->tag != response.tag)
                    continue;
                item->remaining -= response.count;
                if (response.status != READOUT_OK || item->remaining <= 0)
                    open.erase(item);
                break;
            }
        }
        while (open.size() < 2) {
            open.push_back({harness.readout.send(buffer.oldest, READOUT_MAX_WORDS), READOUT_MAX_WORDS});
            requests++;
        }
        Femtoseconds now = harness.bench.now();
        if (!harness.other_frames.empty()) {
            replies += harness.other_frames.size();
            harness.other_frames.clear();
            echo_worst = std::max(echo_worst, now - echo_sent);
            echo_sent = NEVER;
        }
        if (echo_sent != NEVER && now - echo_sent > 400 * MICROSECOND)
            echo_sent = NEVER;
        if (echo_sent == NEVER && now >= next_echo) {
            next_echo = now + 2 * MILLISECOND;
            harness.driver.send(icmp_echo_request(harness.client.self(), harness.image.mac, harness.image.ip, 0x7777,
                                                  static_cast<uint16_t>(echoes), echo_data));
            echoes++;
            echo_sent = now;
        }
    };
    context.traffic_running();
    stream_until(context, data, data.end);
    harness.bench.run_for(300 * MICROSECOND);
    harness.watch = nullptr;
    harness.bench.run_for(300 * MICROSECOND);
    tally.check(requests > 100 && not_ok == 0 && short_datagrams == 0,
                "%llu read-out requests of 4,096 words under load, %llu datagrams not ok, %llu short",
                static_cast<unsigned long long>(requests), static_cast<unsigned long long>(not_ok),
                static_cast<unsigned long long>(short_datagrams));
    tally.check(echoes > 30 && replies + 1 >= echoes,
                "%llu of %llu ICMP echoes of 1,472 bytes answered under load, the slowest after %.1f us",
                static_cast<unsigned long long>(replies), static_cast<unsigned long long>(echoes), to_us(echo_worst));
    finish_case(context, {});
    return 0;
}

// Last record of a channel in a run up to a sample, from the model's list
const Record* last_record_before(const CaseData& data, int channel, uint64_t sample) {
    const Record* last = nullptr;
    for (const Record& record : data.records)
        if (record_channel(record) == channel && record_timestamp(record) < sample &&
            (!last || record_timestamp(record) > record_timestamp(*last)))
            last = &record;
    return last;
}

// The first record of every channel after the reset ends 20 epochs after the last valid one before it
// with the same arming number, so only the cleared state keeps it from continuing that record.
bool check_continuation(const CaseData& before, const CaseData& after, uint64_t disturbance) {
    std::map<int, const Record*> first;
    for (const Record& record : after.records) {
        int channel = record_channel(record);
        if (!first.count(channel) || record_timestamp(record) < record_timestamp(*first[channel]))
            first[channel] = &record;
    }
    bool good = !first.empty();
    for (auto& [channel, record] : first) {
        const Record* last = last_record_before(before, channel, disturbance);
        bool lined_up = last && (record_flags(*last) & FLAG_VALID) && record_arming(*last) == record_arming(*record) &&
                        (record_epoch(*last) + 20) % 5242880 == record_epoch(*record);
        good &= tally.check(lined_up, "channel %d: first record after the reset at epoch %u arming %d, last before "
                            "it at epoch %u arming %d flags %04x", channel, record_epoch(*record),
                            record_arming(*record), last ? record_epoch(*last) : 0, last ? record_arming(*last) : 0,
                            last ? record_flags(*last) : 0);
    }
    return good;
}

// A corr reset by one extra sample clock edge between two records that would otherwise continue
int continuity_corr_reset(Harness& harness, CaseData& data) {
    const CaseData* after = harness.second_case;
    if (!after) {
        tally.fail("the case needs the files of the run after the reset (--second-case)");
        return 1;
    }
    ResetBench context(harness);
    uint64_t disturbance = quiet_sample(data, 64.0, 76.0);
    harness.bench.set_samples(0, &data.samples);
    harness.bench.set_samples(1, &after->samples);
    harness.records.expect(0, data, disturbance - ms_samples(1.0), disturbance, true, 0);
    if (!check_continuation(data, *after, disturbance))
        return 1;
    if (!harness.start() || !harness.wait_corr_running(0) || !stream_until(context, data, disturbance))
        return 1;

    // One extra edge resets corr
    tally.note("extra sample clock edge at sample %llu", static_cast<unsigned long long>(harness.bench.sample_count()));
    harness.bench.mark_disturbed();
    harness.bench.add_extra_sample_edge();
    bool held = harness.bench.run_until([&] { return harness.bench.corr_in_reset(); }, 200 * MICROSECOND);
    tally.check(held, "corr reset asserted at %.3f us", to_us(harness.bench.now()));
    harness.expect_read(RESTART_COUNT, 1, "RESTART_COUNT");

    // The host arms again with the epoch counts of the second run
    if (!harness.wait_corr_running(1))
        return 1;
    harness.records.expect(1, *after, after->record_limit, after->record_limit, false, 1, true);
    context.host_from = 0;
    if (!stream_until(context, *after, after->end))
        return 1;
    harness.bench.run_for(600 * MICROSECOND);
    finish_case(context, {});
    return 0;
}

// A sys reset alone between two records that would otherwise continue
int continuity_sys_reset(Harness& harness, CaseData& data) {
    const CaseData* after = harness.second_case;
    if (!after) {
        tally.fail("the case needs the files of the run after the reset (--second-case)");
        return 1;
    }
    ResetBench context(harness);
    uint64_t disturbance = quiet_sample(data, 64.0, 76.0);
    harness.bench.set_samples(0, &data.samples);
    harness.bench.set_samples(1, &after->samples);
    harness.records.expect(0, data, disturbance - ms_samples(1.0), disturbance, true, 0);
    if (!check_continuation(data, *after, disturbance))
        return 1;
    if (!harness.start() || !harness.wait_corr_running(0) || !stream_until(context, data, disturbance))
        return 1;

    // The records after the reset go to their own checker, since the frame sequence restarts
    // The image resets sys only after PLL 2, together with rx and sdram, so the bench forces sys alone
    // between two frames.
    std::unique_ptr<RecordChecker> checker(new RecordChecker(harness.bench));
    checker->latency_limit = harness.records.latency_limit;
    checker->expect(harness.bench.sample_run() + 1, *after, after->record_limit, after->record_limit, false, 0, true);
    harness.bench.run_until([&] { return !harness.monitor.busy(); }, 20 * MICROSECOND);
    harness.record_sink = checker.get();
    context.force.assert_reset(Domain::SYS);
    harness.bench.run_for(2 * MICROSECOND);
    context.force.release(Domain::SYS);
    harness.bench.run_until([&] { return !context.force.held(Domain::SYS); }, 20 * MICROSECOND);
    tally.check(harness.client.open(0x0C0D0E0F), "open after the sys reset: session %08x", harness.client.session);
    harness.expect_read(RESTART_COUNT, 0, "RESTART_COUNT after the sys reset");

    // The host configures the stream and arms again with the epoch counts of the second run
    if (!harness.configure_stream() || !harness.wait_corr_running(1))
        return 1;
    context.host_from = 0;
    if (!stream_until(context, *after, after->end))
        return 1;
    harness.bench.run_for(600 * MICROSECOND);
    finish_case(context, {}, checker.get());
    harness.record_sink = nullptr;
    return 0;
}

// Records dropped on a full measurement queue, and the next record of each channel after them
// The bench hides the measurement requests from the transmitter while the windows of segment 2 are
// estimated back to back, so the fifth record of every estimator finds its queue of four full.
int drop_continuity(Harness& harness, CaseData& data) {
    ResetBench context(harness);
    Bench& bench = harness.bench;
    auto* root = bench.top()->rootp;
    bench.set_samples(0, &data.samples);
    harness.records.expect(0, data, data.record_limit, data.record_limit, false, 0);
    harness.rings.expect(data);
    constexpr int DROPS = 4;
    harness.records.drops_allowed = DROPS;

    // First segment end of the burst whose records are the first valid ones
    uint64_t burst = UINT64_MAX;
    for (uint64_t end : data.segment_ends)
        if (end > ms_samples(55.0))
            burst = std::min(burst, end);
    if (burst == UINT64_MAX) {
        tally.fail("the case has no segment end after 55 ms");
        return 1;
    }
    if (!harness.start() || !harness.wait_corr_running(0) || !stream_until(context, data, burst - ms_samples(0.2)))
        return 1;

    // Hold the measurement requests until every estimator has dropped one record
    bool spoil = context.injected("drop_stall_off");
    if (spoil)
        tally.note("injecting a bad input: the bench never holds the measurement requests");
    Femtoseconds held_from = bench.now();
    if (!spoil) {
        TB_SOURCE_REQUEST_FORCE_EN(root) = 0x01;
        TB_SOURCE_REQUEST_FORCE_VALUE(root) = 0x00;
    }
    bool dropped = bench.run_until([&] { return TB_QUEUE_DROPS(root) >= DROPS; }, 500 * MICROSECOND);
    TB_SOURCE_REQUEST_FORCE_EN(root) = 0x00;
    tally.note("measurement requests held for %.1f us from sample %llu, %u records dropped", to_us(bench.now() - held_from),
               static_cast<unsigned long long>(burst - ms_samples(0.2)), TB_QUEUE_DROPS(root));
    tally.check(dropped, "every estimator dropped a record while the requests were held");

    if (!stream_until(context, data, data.end))
        return 1;
    bench.run_for(600 * MICROSECOND);
    harness.final_ring_scan();

    // Each dropped record belongs to the burst, and the next record of its channel continues it
    bool good;
    uint32_t drops = harness.read_value(MEASUREMENT_DROPS, good);
    std::vector<Record> missing = harness.records.unseen(0);
    tally.check(good && drops == DROPS && missing.size() == DROPS,
                "dropped records: MEASUREMENT_DROPS reads %u, %zu records did not arrive, %d expected", drops,
                missing.size(), DROPS);
    for (const Record& record : missing) {
        int channel = record_channel(record);
        uint32_t epoch = record_epoch(record);
        uint64_t timestamp = record_timestamp(record);
        harness.records.excuse(0, EpochKey{channel, epoch, record_arming(record)});
        tally.check(timestamp >= burst && timestamp < burst + ms_samples(0.2) && (record_flags(record) & FLAG_VALID),
                    "dropped record channel %d epoch %u: timestamp %llu in the burst, flags %04x", channel, epoch,
                    static_cast<unsigned long long>(timestamp), record_flags(record));
        const Record* next = nullptr;
        for (const Record& candidate : data.records)
            if (record_channel(candidate) == channel && record_arming(candidate) == record_arming(record) &&
                record_epoch(candidate) == (epoch + 20) % 5242880)
                next = &candidate;
        bool exact = next && harness.records.exact(0, key_of_record(*next));
        int flags = next ? record_flags(*next) : 0;
        tally.check(exact && !(flags & FLAG_CONTINUITY_LOST) && (flags & FLAG_VALID),
                    "channel %d: the record after the dropped one arrived bit-exact, flags %04x (%s), phase residual "
                    "%d", channel, flags, flag_names(flags).c_str(), next ? record_residual(*next) : 0);
    }

    bench.run_for(20 * MICROSECOND);
    uint64_t before = harness.records.received();
    uint32_t frames = harness.read_value(MEASUREMENT_FRAMES, good);
    tally.check(good && frames >= before && frames <= harness.records.received(),
                "MEASUREMENT_FRAMES reads %u, %llu datagrams were seen", frames, static_cast<unsigned long long>(before));
    context.ports.finish({});
    harness.finish_checks();
    return 0;
}

}  // namespace

bool reset_injection(const std::string& what) {
    return what == "port_reset" || what == "bad_frame" || what == "no_force" || what == "drop_stall_off";
}

bool run_reset_scenario(Harness& harness, CaseData* data, int& result) {
    const std::string& scenario = harness.options.scenario;
    if (scenario == "reset_corr_alone")
        result = data ? reset_corr_alone(harness, *data) : 1;
    else if (scenario == "reset_sys_alone")
        result = data ? reset_sys_alone(harness, *data) : 1;
    else if (scenario == "reset_rx_alone")
        result = data ? reset_rx_alone(harness, *data) : 1;
    else if (scenario == "reset_sdram_alone")
        result = data ? reset_sdram_alone(harness, *data) : 1;
    else if (scenario == "reset_board")
        result = data ? reset_board(harness, *data) : 1;
    else if (scenario == "bad_frames")
        result = data ? bad_frames(harness, *data) : 1;
    else if (scenario == "transmit_stall")
        result = data ? transmit_stall(harness, *data) : 1;
    else if (scenario == "continuity_corr_reset")
        result = data ? continuity_corr_reset(harness, *data) : 1;
    else if (scenario == "continuity_sys_reset")
        result = data ? continuity_sys_reset(harness, *data) : 1;
    else if (scenario == "drop_continuity")
        result = data ? drop_continuity(harness, *data) : 1;
    else
        return false;
    return true;
}
