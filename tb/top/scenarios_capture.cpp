// Snapshot capture and read-out cases
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "Vaniseed_core.h"
#include "checks.h"
#include "harness.h"

namespace {

// Capture registers
constexpr uint32_t CAPTURE_STATUS = 0x20000;
constexpr uint32_t CAPTURE_COMMAND = 0x20004;
constexpr uint32_t CAPTURE_CONFIG = 0x20008;
constexpr uint32_t CAPTURE_POST_WORDS = 0x2000C;
constexpr uint32_t CAPTURE_PPS_AFTER_LOW = 0x20010;
constexpr uint32_t CAPTURE_PPS_AFTER_HIGH = 0x20014;
constexpr int CAPTURE_REGISTERS = 18;
constexpr uint32_t PPS_IN_STATUS = 0x10040;

constexpr uint32_t START = 1;
constexpr uint32_t TRIGGER = 2;
constexpr uint32_t ABORT = 3;

constexpr uint32_t INITIALIZED = 1u << 0;
constexpr uint32_t STREAM_SEEN = 1u << 1;
constexpr uint32_t RUNNING = 1u << 2;
constexpr uint32_t TRIGGERED = 1u << 3;
constexpr uint32_t DONE = 1u << 4;
constexpr uint32_t OVERFLOW = 1u << 5;
constexpr uint32_t STREAM_LOST = 1u << 6;
constexpr uint32_t ABORTED = 1u << 7;
constexpr uint32_t WRAPPED = 1u << 8;
constexpr uint32_t SERVING = 1u << 16;
constexpr uint32_t PPS_TRIGGER = 1u << 9;

constexpr int FIFO_WORDS = 512;
constexpr double LINK_WORDS_PER_US = 125.0 / (1086.0 + 8 + 12) * READOUT_DATAGRAM_WORDS;

// Capture registers read in one burst
struct Capture {
    bool good = false;
    uint32_t status = 0;
    uint32_t config = 0;
    uint32_t post_words = 0;
    uint32_t trigger_address = 0;
    uint32_t last_address = 0;
    uint32_t oldest_address = 0;
    uint32_t words_stored = 0;
    uint64_t oldest_sample = 0;
    uint64_t trigger_sample = 0;
    uint32_t high_water = 0;
    uint32_t refresh_count = 0;
    uint32_t write_clocks = 0;
    uint32_t busy_clocks = 0;

    int size_bits() const { return (status >> 24) & 0x1F; }
    uint32_t size() const { return 1u << size_bits(); }
    int source() const { return (status >> 12) & 3; }
};

Capture read_capture(Harness& harness) {
    Capture capture;
    Response response = harness.client.read(CAPTURE_STATUS, CAPTURE_REGISTERS);
    if (!response.received || response.status != STATUS_OK || response.words.size() != CAPTURE_REGISTERS) {
        tally.fail("burst read of the capture registers: %s, %zu words", status_name(response.status),
                   response.words.size());
        return capture;
    }
    const std::vector<uint32_t>& word = response.words;
    capture.good = true;
    capture.status = word[0];
    capture.config = word[2];
    capture.post_words = word[3];
    capture.trigger_address = word[6];
    capture.last_address = word[7];
    capture.oldest_address = word[8];
    capture.words_stored = word[9];
    capture.oldest_sample = static_cast<uint64_t>(word[11] & 0xFFFF) << 32 | word[10];
    capture.trigger_sample = static_cast<uint64_t>(word[13] & 0xFFFF) << 32 | word[12];
    capture.high_water = word[14];
    capture.refresh_count = word[15];
    capture.write_clocks = word[16];
    capture.busy_clocks = word[17];
    return capture;
}

void describe(const Capture& capture) {
    tally.note("capture: status %08x, size %u, trigger %06x (sample %llu), last %06x, oldest %06x (sample %llu), "
               "%u stored, FIFO high water %u, %u write clocks of %u busy",
               capture.status, capture.size(), capture.trigger_address,
               static_cast<unsigned long long>(capture.trigger_sample), capture.last_address, capture.oldest_address,
               static_cast<unsigned long long>(capture.oldest_sample), capture.words_stored, capture.high_water,
               capture.write_clocks, capture.busy_clocks);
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

// Pseudo-random sample words, every bit pattern possible
std::vector<uint16_t> random_samples(size_t count, uint32_t seed) {
    std::vector<uint16_t> words(count);
    uint64_t state = 0x9E3779B97F4A7C15ull ^ seed;
    for (size_t index = 0; index < count; index++) {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        words[index] = static_cast<uint16_t>(state >> 24);
    }
    return words;
}

// Capture word that holds a sample and the one after it
bool expected_word(const std::vector<uint16_t>& samples, uint64_t sample, uint32_t& word) {
    if (sample + 1 >= samples.size())
        return false;
    word = samples[sample] | static_cast<uint32_t>(samples[sample + 1]) << 16;
    return true;
}

bool wait_sdram_ready(Harness& harness) {
    tally.note("waiting for the SDRAM initialization");
    Femtoseconds limit = harness.bench.now() + 1 * MILLISECOND;
    uint32_t status = 0;
    Response response;
    while (harness.bench.now() < limit && !harness.bench.timed_out) {
        response = harness.client.read(CAPTURE_STATUS);
        status = response.words.empty() ? 0 : response.words[0];
        if (response.status == STATUS_OK && (status & INITIALIZED))
            break;
        harness.bench.run_for(20 * MICROSECOND);
    }
    tally.check(response.status == STATUS_OK && (status & INITIALIZED),
                "CAPTURE_STATUS %08x (%s) shows the SDRAM initialized at %.3f us", status,
                status_name(response.status), to_us(harness.bench.now()));
    tally.check(harness.sdram.ready(), "the SDRAM model saw the whole initialization");
    return (status & INITIALIZED) && harness.sdram.ready();
}

bool wait_stopped(Harness& harness, Femtoseconds limit) {
    Femtoseconds end = harness.bench.now() + limit;
    uint32_t status = RUNNING;
    while (harness.bench.now() < end && !harness.bench.timed_out) {
        harness.bench.run_for(limit / 40 > 50 * MICROSECOND ? 50 * MICROSECOND : limit / 40);
        status = read_register(harness, CAPTURE_STATUS);
        if (!(status & RUNNING))
            break;
    }
    return tally.check(!(status & RUNNING), "capture stopped at %.3f us, CAPTURE_STATUS %08x",
                       to_us(harness.bench.now()), status);
}

// Configure and start a capture; returns the sample counts around the start command
bool start_capture(Harness& harness, int size_bits, uint32_t post_words, uint32_t config_bits, uint64_t& started_low,
                   uint64_t& started_high) {
    bool good = write_register(harness, CAPTURE_CONFIG, size_bits | config_bits, STATUS_OK, "write CAPTURE_CONFIG");
    good &= write_register(harness, CAPTURE_POST_WORDS, post_words, STATUS_OK, "write CAPTURE_POST_WORDS");
    harness.sdram.clear_statistics();
    started_low = harness.bench.sample_count();
    good &= write_register(harness, CAPTURE_COMMAND, START, STATUS_OK, "start a capture");
    started_high = harness.bench.sample_count();
    tally.note("capture of 2^%d words started between samples %llu and %llu", size_bits,
               static_cast<unsigned long long>(started_low), static_cast<unsigned long long>(started_high));
    return good;
}

// Buffer layout against the registers and against the start and trigger
bool check_layout(const Capture& capture, int size_bits, uint32_t post_words, bool wrapped) {
    uint32_t size = 1u << size_bits;
    uint32_t mask = size - 1;
    bool good = tally.check(capture.size_bits() == size_bits, "CAPTURE_STATUS holds the latched CAPTURE_SIZE %d (%d)",
                            capture.size_bits(), size_bits);
    good &= tally.check((capture.status & (RUNNING | TRIGGERED | DONE | OVERFLOW | STREAM_LOST | ABORTED)) == (TRIGGERED | DONE),
                        "CAPTURE_STATUS %08x: triggered and stopped with its post-trigger words", capture.status);
    good &= tally.check(((capture.status & WRAPPED) != 0) == wrapped, "CAPTURE_STATUS wrapped bit %s",
                        wrapped ? "set" : "clear");
    good &= tally.check(capture.last_address == ((capture.trigger_address + post_words) & mask),
                        "LAST_ADDRESS %06x is TRIGGER_ADDRESS %06x plus %u post-trigger words", capture.last_address,
                        capture.trigger_address, post_words);
    if (wrapped)
        good &= tally.check(capture.words_stored == size && capture.oldest_address == ((capture.last_address + 1) & mask),
                            "wrapped buffer: WORDS_STORED %u, OLDEST_ADDRESS %06x follows LAST_ADDRESS",
                            capture.words_stored, capture.oldest_address);
    else
        good &= tally.check(capture.oldest_address == 0 && capture.words_stored == capture.last_address + 1,
                            "unwrapped buffer: OLDEST_ADDRESS %06x, WORDS_STORED %u", capture.oldest_address,
                            capture.words_stored);
    uint64_t trigger_offset = (capture.trigger_address - capture.oldest_address) & mask;
    good &= tally.check(capture.oldest_sample % 2 == 0 && capture.trigger_sample == capture.oldest_sample + 2 * trigger_offset,
                        "TRIGGER_SAMPLE %llu is OLDEST_SAMPLE %llu plus two samples per word up to the trigger word",
                        static_cast<unsigned long long>(capture.trigger_sample),
                        static_cast<unsigned long long>(capture.oldest_sample));
    good &= tally.check(capture.high_water > 0 && capture.high_water < FIFO_WORDS,
                        "FIFO_HIGH_WATER %u of %d words", capture.high_water, FIFO_WORDS);
    return good;
}

// Every stored word in the model's memory, at its address as the specification maps it
bool check_stored_words(Harness& harness, const Capture& capture, const std::vector<uint16_t>& samples) {
    uint32_t mask = capture.size() - 1;
    uint64_t bad = 0, missing = 0;
    for (uint32_t offset = 0; offset < capture.words_stored; offset++) {
        uint32_t where = (capture.oldest_address + offset) & mask;
        uint32_t expected;
        if (!expected_word(samples, capture.oldest_sample + 2ull * offset, expected)) {
            missing++;
            continue;
        }
        if (!harness.sdram.stored(where) || harness.sdram.word(where) != expected) {
            if (bad < 5)
                tally.fail("SDRAM word %06x holds %08x%s, samples %llu and %llu are %08x", where,
                           harness.sdram.word(where), harness.sdram.stored(where) ? "" : " (never written)",
                           static_cast<unsigned long long>(capture.oldest_sample + 2ull * offset),
                           static_cast<unsigned long long>(capture.oldest_sample + 2ull * offset + 1), expected);
            bad++;
        }
    }
    return tally.check(bad == 0 && missing == 0 && capture.words_stored > 0,
                       "SDRAM contents: %u stored words against the fed samples, %llu differ, %llu beyond the samples",
                       capture.words_stored, static_cast<unsigned long long>(bad),
                       static_cast<unsigned long long>(missing));
}

// Read-out of a range of stored words, several requests in flight, checked against the fed samples
class Sweep {
public:
    Sweep(ReadoutClient& client, const Capture& capture, const std::vector<uint16_t>& samples)
        : client_(client), capture_(capture), samples_(samples) {}

    // Range in words from the oldest stored word; repeat starts again at first when the range is done
    uint64_t first = 0;
    uint64_t count = 0;
    int chunk = READOUT_MAX_WORDS;
    int depth = 2;
    bool repeat = false;
    bool stopping = false;

    // Time from the last datagram of a request to the host's next request, zero for at once
    Femtoseconds answer_delay = 0;

    // Requests end at the physical end of the buffer, since a later datagram may not start past it
    void pump() {
        ReadoutResponse response;
        while (client_.take(response))
            check(response);
        while (!answers_.empty() && answers_.front() <= client_.now())
            answers_.pop_front();
        while (!stopping && static_cast<int>(open_.size() + answers_.size()) < depth && (repeat || next_ < count)) {
            if (next_ >= count)
                next_ = 0;
            uint32_t address = static_cast<uint32_t>((capture_.oldest_address + first + next_) & (capture_.size() - 1));
            uint64_t words = std::min<uint64_t>({static_cast<uint64_t>(chunk), count - next_,
                                                 static_cast<uint64_t>(capture_.size() - address)});
            if (requests_ == 0)
                first_request_ = client_.now();
            uint32_t tag = client_.send(address, static_cast<int>(words));
            open_.push_back({tag, first + next_, static_cast<int>(words), 0});
            requests_++;
            next_ += words;
        }
    }

    bool done() const { return open_.empty() && (stopping || (!repeat && next_ >= count)); }

    // Run the bench until every request of the range is answered
    bool run(Bench& bench, Femtoseconds limit) {
        return bench.run_until(
            [&] {
                pump();
                return done();
            },
            limit);
    }

    void report(const char* what) const {
        double span = to_us(last_ - first_datagram_);
        tally.check(words_ > 0 && bad_words_ == 0 && bad_status_ == 0 && lost_ == 0,
                    "%s: %llu requests, %llu datagrams, %llu words compared, %llu differ, %llu datagrams not ok, "
                    "%llu requests unanswered", what, static_cast<unsigned long long>(requests_),
                    static_cast<unsigned long long>(datagrams_), static_cast<unsigned long long>(words_),
                    static_cast<unsigned long long>(bad_words_), static_cast<unsigned long long>(bad_status_),
                    static_cast<unsigned long long>(lost_));
        if (span > 0)
            tally.note("%s: %.1f words per us from the first datagram to the last, over %.1f us (the link carries "
                       "%.1f in 256-word datagrams)", what, rate(), span, LINK_WORDS_PER_US);
    }

    // Words after the first datagram over the time from the first datagram to the last
    double rate() const {
        double span = to_us(last_ - first_datagram_);
        return span > 0 ? (words_ - first_words_) / span : 0.0;
    }

    // Time from the first datagram to the last, and the time that the link needs for the same datagrams
    Femtoseconds span() const { return last_ - first_datagram_; }
    Femtoseconds wire_time() const { return static_cast<Femtoseconds>(wire_bytes_) * 8 * NANOSECOND; }
    double line_rate() const { return wire_bytes_ > 0 ? (words_ - first_words_) / to_us(wire_time()) : 0.0; }

    // Every word over the time from the first request to the last datagram
    double overall_rate() const {
        double span = to_us(last_ - first_request_);
        return span > 0 ? words_ / span : 0.0;
    }

    // Largest time between two datagrams of one request, and between the last of a request and the next
    Femtoseconds largest_within() const { return largest_within_; }
    Femtoseconds largest_between() const { return largest_between_; }
    uint64_t datagrams() const { return datagrams_; }
    uint64_t words() const { return words_; }
    void give_up() {
        lost_ += open_.size();
        open_.clear();
    }

private:
    struct Open {
        uint32_t tag;
        uint64_t offset;
        int words;
        int received;
    };

    void check(const ReadoutResponse& response) {
        Femtoseconds interval = response.time - last_;
        if (datagrams_++ == 0) {
            first_datagram_ = response.time;
            first_words_ = response.words.size();
        } else {
            // Count the frame (read-out header, UDP, IP, MAC header, FCS), its preamble and the gap
            wire_bytes_ += std::max<uint64_t>(16 + 4 * response.words.size() + 46, 64) + 8 + 12;
        }
        last_ = response.time;
        if (open_.empty() || open_.front().tag != response.tag) {
            tally.fail("read-out datagram tag %08x out of order", response.tag);
            bad_status_++;
            return;
        }
        Open& request = open_.front();
        if (datagrams_ > 1) {
            Femtoseconds& largest = request.received == 0 ? largest_between_ : largest_within_;
            largest = std::max(largest, interval);
        }
        if (response.status != READOUT_OK) {
            if (bad_status_ < 5)
                tally.fail("read-out of %d words at offset %llu: %s after %d words", request.words,
                           static_cast<unsigned long long>(request.offset), readout_status_name(response.status),
                           request.received);
            bad_status_++;
            close(response);
            return;
        }
        for (size_t index = 0; index < response.words.size(); index++) {
            uint64_t offset = request.offset + request.received + index;
            uint32_t expected = 0;
            bool known = expected_word(samples_, capture_.oldest_sample + 2 * offset, expected);
            if (!known || response.words[index] != expected) {
                if (bad_words_ < 5)
                    tally.fail("read-out word %06x (offset %llu) reads %08x, the fed samples give %08x",
                               static_cast<uint32_t>((capture_.oldest_address + offset) & (capture_.size() - 1)),
                               static_cast<unsigned long long>(offset), response.words[index], expected);
                bad_words_++;
            }
            words_++;
        }
        request.received += static_cast<int>(response.words.size());
        if (request.received >= request.words)
            close(response);
    }

    // End the oldest request, and let the host answer its last datagram after the delay
    void close(const ReadoutResponse& response) {
        open_.erase(open_.begin());
        if (answer_delay > 0)
            answers_.push_back(response.time + answer_delay);
    }

    ReadoutClient& client_;
    Capture capture_;
    const std::vector<uint16_t>& samples_;
    std::vector<Open> open_;
    uint64_t next_ = 0;
    uint64_t requests_ = 0;
    uint64_t datagrams_ = 0;
    uint64_t words_ = 0;
    uint64_t bad_words_ = 0;
    uint64_t bad_status_ = 0;
    uint64_t lost_ = 0;
    Femtoseconds first_datagram_ = 0;
    Femtoseconds first_request_ = 0;
    uint64_t first_words_ = 0;
    Femtoseconds last_ = 0;
    Femtoseconds largest_within_ = 0;
    Femtoseconds largest_between_ = 0;
    uint64_t wire_bytes_ = 0;
    std::deque<Femtoseconds> answers_;
};

// Read every stored word back through the read-out service
bool read_back(Harness& harness, const Capture& capture, const std::vector<uint16_t>& samples, uint64_t first,
               uint64_t count, const char* what) {
    Sweep sweep(harness.readout, capture, samples);
    sweep.first = first;
    sweep.count = count;
    Femtoseconds limit = static_cast<Femtoseconds>(count / 10.0 * MICROSECOND) + 200 * MICROSECOND;
    bool finished = sweep.run(harness.bench, limit);
    if (!finished) {
        tally.fail("%s: read-out did not finish within %.0f us", what, to_us(limit));
        sweep.give_up();
    }
    sweep.report(what);
    return finished;
}

// Counters of the model against the controller's own
void check_counters(Harness& harness, const Capture& capture) {
    // The masked clocks at the end of the last burst may or may not count as carrying a word
    const SdramModel::Statistics& seen = harness.sdram.statistics();
    tally.check(capture.write_clocks == seen.write_data_clocks ||
                    capture.write_clocks == seen.write_data_clocks + seen.masked_words,
                "WRITE_CLOCKS %u, the SDRAM model took %llu write data words and %llu masked clocks since the start",
                capture.write_clocks, static_cast<unsigned long long>(seen.write_data_clocks),
                static_cast<unsigned long long>(seen.masked_words));
    tally.check(capture.busy_clocks >= capture.write_clocks && capture.busy_clocks > 0,
                "BUSY_CLOCKS %u covers the WRITE_CLOCKS", capture.busy_clocks);
}

// Common start of a capture case
bool begin(Harness& harness, std::vector<uint16_t>& samples) {
    harness.require_sdram = true;
    harness.bench.set_samples(0, &samples);
    harness.bench.set_samples(1, &samples);
    if (!harness.start())
        return false;
    if (!wait_sdram_ready(harness) || !harness.wait_corr_running(0))
        return false;
    uint32_t status = read_register(harness, CAPTURE_STATUS);
    return tally.check((status & (INITIALIZED | STREAM_SEEN)) == (INITIALIZED | STREAM_SEEN),
                       "CAPTURE_STATUS %08x: SDRAM initialized, sample stream seen", status);
}

void finish_capture(Harness& harness) {
    harness.bench.run_for(20 * MICROSECOND);
    const SampleRun* run = harness.bench.run(0);
    tally.check(run && run->beyond_file == 0, "every fed sample came from the sample list (%llu beyond it)",
                static_cast<unsigned long long>(run ? run->beyond_file : 0));
    harness.finish_checks();
}

// Trigger by register, a refused start and configuration while running, full read-back
int capture_register(Harness& harness) {
    static std::vector<uint16_t> samples = random_samples(200000, 11);
    if (!begin(harness, samples))
        return 1;

    // Refusals before any capture
    write_register(harness, CAPTURE_COMMAND, TRIGGER, STATUS_REFUSED, "trigger without a running capture");
    write_register(harness, CAPTURE_CONFIG, 12, STATUS_OK, "write CAPTURE_CONFIG (2^12 words)");
    write_register(harness, CAPTURE_POST_WORDS, 4096, STATUS_OK, "write CAPTURE_POST_WORDS 4096");
    write_register(harness, CAPTURE_COMMAND, START, STATUS_REFUSED, "start with CAPTURE_POST_WORDS 4096 of 4096 words");

    constexpr int SIZE = 12;
    constexpr uint32_t POST = 1500;
    uint64_t start_low, start_high;
    if (!start_capture(harness, SIZE, POST, 0, start_low, start_high))
        return 1;

    // Refusals while running
    uint32_t status = read_register(harness, CAPTURE_STATUS);
    tally.check((status & (RUNNING | TRIGGERED)) == RUNNING, "CAPTURE_STATUS %08x: running, not triggered", status);
    write_register(harness, CAPTURE_COMMAND, START, STATUS_REFUSED, "start while a capture runs");
    write_register(harness, CAPTURE_CONFIG, 11, STATUS_REFUSED, "write CAPTURE_CONFIG while a capture runs");
    write_register(harness, CAPTURE_POST_WORDS, 10, STATUS_REFUSED, "write CAPTURE_POST_WORDS while a capture runs");
    write_register(harness, CAPTURE_PPS_AFTER_LOW, 10, STATUS_REFUSED, "write CAPTURE_PPS_AFTER_LOW while a capture runs");
    ReadoutResponse refused = harness.readout.read(0, 16);
    tally.check(refused.received && refused.status == READOUT_CAPTURING && refused.words.empty(),
                "read-out request while a capture runs: %s", readout_status_name(refused.status));

    // Trigger after about 1,500 words, so the buffer does not wrap
    harness.wait_sample(start_high + 3000);
    uint64_t trigger_low = harness.bench.sample_count();
    write_register(harness, CAPTURE_COMMAND, TRIGGER, STATUS_OK, "trigger by register");
    uint64_t trigger_high = harness.bench.sample_count();
    write_register(harness, CAPTURE_COMMAND, TRIGGER, STATUS_REFUSED, "second trigger of the same capture");
    if (!wait_stopped(harness, 2 * MILLISECOND))
        return 1;

    Capture capture = read_capture(harness);
    describe(capture);
    if (!capture.good)
        return 1;
    check_layout(capture, SIZE, POST, false);
    tally.check(capture.source() == 0, "trigger source %d (command)", capture.source());
    tally.check(capture.oldest_sample + 64 >= start_low && capture.oldest_sample <= start_high + 64,
                "OLDEST_SAMPLE %llu lies within the start command (samples %llu to %llu)",
                static_cast<unsigned long long>(capture.oldest_sample), static_cast<unsigned long long>(start_low),
                static_cast<unsigned long long>(start_high));
    uint64_t slack = 2 * (capture.high_water + 16);
    tally.check(capture.trigger_sample + slack >= trigger_low && capture.trigger_sample <= trigger_high + 32,
                "TRIGGER_SAMPLE %llu lies within the trigger command (samples %llu to %llu, %llu samples of FIFO slack)",
                static_cast<unsigned long long>(capture.trigger_sample), static_cast<unsigned long long>(trigger_low),
                static_cast<unsigned long long>(trigger_high), static_cast<unsigned long long>(slack));
    check_counters(harness, capture);
    check_stored_words(harness, capture, samples);
    read_back(harness, capture, samples, 0, capture.words_stored, "read-back of every stored word");

    // A new start is accepted after the capture, and an abort ends it
    uint64_t low, high;
    start_capture(harness, 10, 100, 0, low, high);
    write_register(harness, CAPTURE_COMMAND, ABORT, STATUS_OK, "abort the capture");
    status = read_register(harness, CAPTURE_STATUS);
    tally.check((status & (RUNNING | ABORTED)) == ABORTED, "CAPTURE_STATUS %08x: aborted", status);
    write_register(harness, CAPTURE_COMMAND, ABORT, STATUS_OK, "abort without a running capture");
    finish_capture(harness);
    return 0;
}

// A buffer of 2^10 words written several times round
int capture_wrap(Harness& harness) {
    static std::vector<uint16_t> samples = random_samples(200000, 23);
    if (!begin(harness, samples))
        return 1;
    constexpr int SIZE = 10;
    constexpr uint32_t POST = 700;
    uint64_t start_low, start_high;
    if (!start_capture(harness, SIZE, POST, 0, start_low, start_high))
        return 1;
    harness.wait_sample(start_high + 7000);
    write_register(harness, CAPTURE_COMMAND, TRIGGER, STATUS_OK, "trigger by register");
    if (!wait_stopped(harness, 1 * MILLISECOND))
        return 1;

    Capture capture = read_capture(harness);
    describe(capture);
    if (!capture.good)
        return 1;
    check_layout(capture, SIZE, POST, true);
    uint64_t written = (capture.trigger_sample - start_low) / 2 + POST + 1;
    tally.note("about %llu words written, %.1f times the buffer", static_cast<unsigned long long>(written),
               written / 1024.0);
    check_counters(harness, capture);
    check_stored_words(harness, capture, samples);

    // Show the read-out as served while a request of 1,000 words is sent
    uint32_t serving = harness.readout.send(capture.oldest_address, 1000);
    harness.bench.run_for(5 * MICROSECOND);
    uint32_t during = read_register(harness, CAPTURE_STATUS);
    ReadoutResult served = harness.readout.collect(serving, 200 * MICROSECOND);
    uint32_t after = read_register(harness, CAPTURE_STATUS);
    tally.check(served.complete && served.status == READOUT_OK && (during & SERVING) && !(after & SERVING),
                "CAPTURE_STATUS %08x while 1,000 words are read out, %08x after", during, after);

    // Read the whole buffer with one request in flight, then round and round with two
    Sweep single(harness.readout, capture, samples);
    single.count = capture.words_stored;
    single.depth = 1;
    single.run(harness.bench, 1 * MILLISECOND);
    single.report("read-back, one request in flight");
    Sweep pair(harness.readout, capture, samples);
    pair.count = capture.words_stored;
    pair.repeat = true;
    harness.bench.run_until(
        [&] {
            pair.pump();
            pair.stopping = pair.words() >= 8 * capture.words_stored;
            return pair.done();
        },
        2 * MILLISECOND);
    pair.report("read-back eight times round, two requests in flight");
    tally.check(pair.rate() > 0.9 * LINK_WORDS_PER_US,
                "two requests in flight read %.1f words per us, at least 90 %% of the link's %.1f", pair.rate(),
                LINK_WORDS_PER_US);

    // A request that straddles the physical end of the buffer
    auto read_across_end = [&](const Capture& layout, const char* when) {
        uint32_t address = layout.size() - 5;
        ReadoutResponse straddle = harness.readout.read(address, 12);
        bool good = straddle.received && straddle.status == READOUT_OK && straddle.words.size() == 12;
        for (int index = 0; good && index < 12; index++) {
            uint32_t where = (address + index) & (layout.size() - 1);
            uint64_t offset = (where - layout.oldest_address) & (layout.size() - 1);
            uint32_t expected;
            good = expected_word(samples, layout.oldest_sample + 2 * offset, expected) && straddle.words[index] == expected;
        }
        tally.check(good, "%s12 words from address %06x continue at address 0: %s", when, address,
                    readout_status_name(straddle.status));
    };
    read_across_end(capture, "");

    // One datagram that runs over the end of the buffer, and a request whose second datagram would start
    // past that end
    // The words must not run on from the newest stored word to the oldest, which is not stored.
    uint32_t address = capture.size() - 240;
    tally.check(((address - capture.oldest_address) & (capture.size() - 1)) + 256 <= capture.words_stored,
                "256 words from address %06x lie in the stored part", address);
    ReadoutResult over = harness.readout.collect(harness.readout.send(address, 256), 200 * MICROSECOND);
    bool good = over.complete && over.status == READOUT_OK && over.words.size() == 256;
    for (int index = 0; good && index < 256; index++) {
        uint32_t offset = (address + index - capture.oldest_address) & (capture.size() - 1);
        uint32_t expected;
        good = expected_word(samples, capture.oldest_sample + 2 * offset, expected) && over.words[index] == expected;
    }
    tally.check(good, "256 words from address %06x continue at address 0: %s", address,
                readout_status_name(over.status));
    ReadoutResult beyond = harness.readout.collect(harness.readout.send(address, 512), 200 * MICROSECOND);
    tally.check(beyond.complete && beyond.datagrams == 2 && beyond.responses[0].status == READOUT_OK &&
                    beyond.responses[0].words.size() == 256 && beyond.responses[1].status == READOUT_NOT_STORED,
                "512 words from address %06x: %d datagrams, the first %s, the last %s", address, beyond.datagrams,
                beyond.datagrams > 0 ? readout_status_name(beyond.responses[0].status) : "missing",
                beyond.datagrams > 1 ? readout_status_name(beyond.responses[1].status) : "missing");

    // A request that runs on from the newest stored word into the oldest
    ReadoutResponse seam = harness.readout.read(capture.last_address - 9, 20);
    tally.check(seam.received && seam.status == READOUT_NOT_STORED && seam.words.empty(),
                "20 words from LAST_ADDRESS - 9 on into OLDEST_ADDRESS: %s", readout_status_name(seam.status));

    // Write a larger CAPTURE_SIZE after the stop
    // The frozen buffer keeps the size latched at its start, so the read-out must still wrap at 2^10 words.
    constexpr int NEW_SIZE = 12;
    write_register(harness, CAPTURE_CONFIG, NEW_SIZE, STATUS_OK, "write CAPTURE_CONFIG (2^12 words) after the stop");
    harness.expect_read(CAPTURE_CONFIG, NEW_SIZE, "CAPTURE_CONFIG after the write");
    Capture changed = read_capture(harness);
    tally.check(changed.good && changed.status == capture.status && changed.oldest_address == capture.oldest_address &&
                    changed.words_stored == capture.words_stored,
                "after the CAPTURE_CONFIG write, CAPTURE_STATUS %08x holds the latched CAPTURE_SIZE %d, OLDEST_ADDRESS "
                "%06x, WORDS_STORED %u", changed.status, changed.size_bits(), changed.oldest_address,
                changed.words_stored);

    // Read the frozen buffer again at the size the bench expects
    Capture expected = capture;
    if (harness.options.inject == "capture_size") {
        expected.status = (expected.status & ~(0x1Fu << 24)) | static_cast<uint32_t>(NEW_SIZE) << 24;
        tally.note("injecting a bad input: the read-out after the CAPTURE_CONFIG write is expected at 2^%d words",
                   NEW_SIZE);
    }
    read_back(harness, expected, samples, 0, expected.words_stored,
              "after the CAPTURE_CONFIG write, read-back from the oldest stored word");
    read_across_end(expected, "after the CAPTURE_CONFIG write, ");
    ReadoutResponse outside = harness.readout.read(expected.size(), 16);
    tally.check(outside.received && outside.status == READOUT_NOT_STORED && outside.words.empty(),
                "after the CAPTURE_CONFIG write, 16 words from address %06x, past the latched buffer: %s",
                expected.size(), readout_status_name(outside.status));
    finish_capture(harness);
    return 0;
}

// Raise pps_in in the middle of a sample period and return the sample count that the stamp should carry
uint64_t pps_edge(Harness& harness, uint64_t sample) {
    Bench& bench = harness.bench;
    harness.wait_sample(sample);
    uint64_t count = bench.sample_count();
    auto corr_rises = [&] {
        for (const Clock& clock : bench.clocks())
            if (clock.name == "corr")
                return clock.rises;
        return uint64_t{0};
    };
    uint64_t rises = corr_rises();
    bench.run_until([&] { return corr_rises() >= rises + 1; }, 1 * MICROSECOND);
    bench.top()->pps_in = 1;
    Femtoseconds rise = bench.now();
    rises = corr_rises();
    bench.run_until([&] { return corr_rises() >= rises + 2; }, 1 * MICROSECOND);
    uint64_t stamped = bench.sample_count();
    tally.note("pps_in rises at %.3f us in sample %llu, the second synchronizer stage shows it in sample %llu",
               to_us(rise), static_cast<unsigned long long>(count), static_cast<unsigned long long>(stamped));
    bench.run_for(20 * MICROSECOND);
    bench.top()->pps_in = 0;
    return stamped;
}

// Trigger by the first PPS edge at or after CAPTURE_PPS_AFTER
int capture_pps(Harness& harness) {
    static std::vector<uint16_t> samples = random_samples(200000, 37);
    harness.bench.top()->pps_in = 0;
    if (!begin(harness, samples))
        return 1;
    constexpr int SIZE = 13;
    constexpr uint32_t POST = 800;
    uint64_t base = harness.bench.sample_count() + 2000;
    uint64_t after = base + 5000;
    write_register(harness, CAPTURE_PPS_AFTER_LOW, static_cast<uint32_t>(after), STATUS_OK, "write CAPTURE_PPS_AFTER_LOW");
    write_register(harness, CAPTURE_PPS_AFTER_HIGH, static_cast<uint32_t>(after >> 32), STATUS_OK,
                   "write CAPTURE_PPS_AFTER_HIGH");
    uint64_t start_low, start_high;
    if (!start_capture(harness, SIZE, POST, PPS_TRIGGER, start_low, start_high))
        return 1;

    // An edge before CAPTURE_PPS_AFTER is stamped but does not trigger
    uint64_t early = pps_edge(harness, base + 1000);
    harness.bench.run_for(30 * MICROSECOND);
    uint32_t status = read_register(harness, CAPTURE_STATUS);
    tally.check((status & (RUNNING | TRIGGERED)) == RUNNING, "CAPTURE_STATUS %08x after the PPS edge at sample %llu, "
                "before CAPTURE_PPS_AFTER %llu: running, not triggered", status,
                static_cast<unsigned long long>(early), static_cast<unsigned long long>(after));
    uint32_t edges = read_register(harness, PPS_IN_STATUS) >> 16;
    tally.check(edges == 1, "PPS_IN_STATUS counts %u edge", edges);

    uint64_t stamped = pps_edge(harness, after + 1500);
    if (!wait_stopped(harness, 1 * MILLISECOND))
        return 1;
    Response stamp = harness.client.read(0x10044, 2);
    uint64_t pps_count = stamp.words.size() == 2 ? static_cast<uint64_t>(stamp.words[1] & 0xFFFF) << 32 | stamp.words[0] : 0;
    Capture capture = read_capture(harness);
    describe(capture);
    if (!capture.good)
        return 1;
    check_layout(capture, SIZE, POST, false);
    tally.check(capture.source() == 2, "trigger source %d (PPS)", capture.source());
    tally.check(pps_count + 1 >= stamped && pps_count <= stamped + 1, "PPS_IN_COUNT %llu, the bench expects %llu",
                static_cast<unsigned long long>(pps_count), static_cast<unsigned long long>(stamped));
    tally.check(capture.trigger_sample == (pps_count & ~1ull),
                "TRIGGER_SAMPLE %llu is the word holding the stamped sample %llu",
                static_cast<unsigned long long>(capture.trigger_sample), static_cast<unsigned long long>(pps_count));
    check_counters(harness, capture);
    check_stored_words(harness, capture, samples);
    read_back(harness, capture, samples, 0, capture.words_stored, "read-back of every stored word");
    finish_capture(harness);
    return 0;
}

// Refused, busy, not stored, bad requests and two hosts
int readout_requests(Harness& harness) {
    static std::vector<uint16_t> samples = random_samples(200000, 41);
    harness.require_sdram = true;
    harness.bench.set_samples(0, &samples);
    if (!harness.start())
        return 1;
    ReadoutClient& readout = harness.readout;

    // Before the SDRAM is initialized
    if (!harness.sdram.ready()) {
        ReadoutResponse early = readout.read(0, 1);
        tally.check(early.received && early.status == READOUT_NOT_READY, "read-out before the SDRAM initialization: %s",
                    readout_status_name(early.status));
    } else {
        tally.fail("the SDRAM was initialized before the first read-out request could be sent");
    }
    if (!wait_sdram_ready(harness) || !harness.wait_corr_running(0))
        return 1;

    // Nothing stored yet
    ReadoutResponse empty = readout.read(0, 1);
    tally.check(empty.received && empty.status == READOUT_NOT_STORED, "read-out before any capture: %s",
                readout_status_name(empty.status));

    constexpr int SIZE = 13;
    constexpr uint32_t POST = 2000;
    uint64_t low, high;
    start_capture(harness, SIZE, POST, 0, low, high);
    harness.wait_sample(high + 1000);
    write_register(harness, CAPTURE_COMMAND, TRIGGER, STATUS_OK, "trigger by register");
    if (!wait_stopped(harness, 2 * MILLISECOND))
        return 1;
    Capture capture = read_capture(harness);
    describe(capture);
    if (!capture.good)
        return 1;
    check_layout(capture, SIZE, POST, false);

    // Not stored: past the last word, and a range that ends past it
    ReadoutResponse past = readout.read(capture.last_address + 1, 1);
    tally.check(past.received && past.status == READOUT_NOT_STORED && past.words.empty(),
                "read-out of the word after LAST_ADDRESS: %s", readout_status_name(past.status));
    ReadoutResponse across = readout.read(capture.last_address - 9, 20);
    tally.check(across.received && across.status == READOUT_NOT_STORED && across.words.empty(),
                "read-out of 20 words from LAST_ADDRESS - 9: %s", readout_status_name(across.status));
    ReadoutResponse last = readout.read(capture.last_address - 9, 10);
    tally.check(last.received && last.status == READOUT_OK && last.words.size() == 10,
                "read-out of the last 10 stored words: %s", readout_status_name(last.status));
    ReadoutResponse outside = readout.read(capture.size(), 1);
    tally.check(outside.received && outside.status == READOUT_NOT_STORED,
                "read-out at address %06x, the buffer size: %s", capture.size(), readout_status_name(outside.status));

    // One request of 1,000 words, answered in four datagrams
    ReadoutResult long_read = readout.collect(readout.send(100, 1000), 300 * MICROSECOND);
    bool long_good = long_read.complete && long_read.status == READOUT_OK && long_read.datagrams == 4 &&
                     long_read.words.size() == 1000;
    for (size_t word = 0; long_good && word < long_read.words.size(); word++) {
        uint32_t expected;
        long_good = expected_word(samples, capture.oldest_sample + 2 * (100 + word), expected) &&
                    long_read.words[word] == expected;
    }
    tally.check(long_good, "1,000 words from address 100 in %d datagrams, %zu words equal to the fed samples (%s)",
                long_read.datagrams, long_read.words.size(), readout_status_name(long_read.status));

    // Bad requests, each answered with its tag and address
    struct Bad {
        const char* what;
        ReadoutRequest request;
    };
    std::vector<Bad> bad(8);
    bad[0].what = "count 0";
    bad[0].request.count = 0;
    bad[1].what = "count 4097";
    bad[1].request.count = 4097;
    bad[7].what = "address bit 24 set";
    bad[7].request.address = 0x01000010;
    bad[2].what = "operation 2";
    bad[2].request.operation = 2;
    bad[3].what = "byte 3 not zero";
    bad[3].request.reserved = 1;
    bad[4].what = "bytes 14 and 15 not zero";
    bad[4].request.reserved_tail = 0x0100;
    bad[5].what = "four bytes too long";
    bad[5].request.extra_bytes = 4;
    bad[6].what = "operation 0x81 (a response)";
    bad[6].request.operation = 0x81;
    for (Bad& item : bad) {
        if (item.request.address == 0)
            item.request.address = 16;
        if (item.request.count == 1)
            item.request.count = 4;
        uint32_t tag = readout.send(item.request);
        ReadoutResponse response = readout.wait(tag);
        tally.check(response.received && response.status == READOUT_BAD_REQUEST &&
                        response.address == item.request.address && response.words.empty(),
                    "read-out request with %s: %s, address %08x", item.what, readout_status_name(response.status),
                    response.address);
    }
    ReadoutRequest short_request;
    short_request.address = 16;
    short_request.length = 12;
    ReadoutResponse truncated = readout.wait(readout.send(short_request));
    tally.check(truncated.received && truncated.status == READOUT_BAD_REQUEST && truncated.address == 16,
                "read-out request of 12 bytes: %s", readout_status_name(truncated.status));

    ReadoutRequest stranger;
    stranger.magic = 0x5243;
    stranger.address = 16;
    ReadoutResponse ignored = readout.wait(readout.send(stranger), 50 * MICROSECOND);
    tally.check(!ignored.received, "read-out request with the magic bytes swapped: %s",
                ignored.received ? readout_status_name(ignored.status) : "dropped");

    // Three requests in flight: the third finds both places taken
    uint32_t tags[3];
    for (int index = 0; index < 3; index++)
        tags[index] = readout.send(static_cast<uint32_t>(index * 256), 256);
    ReadoutResponse third = readout.wait(tags[2]);
    ReadoutResponse first = readout.wait(tags[0]);
    ReadoutResponse second = readout.wait(tags[1]);
    tally.check(third.received && third.status == READOUT_BUSY && third.words.empty(),
                "third request in flight: %s", readout_status_name(third.status));
    tally.check(third.received && first.received && third.time < first.time,
                "busy answered at once, %.2f us before the first response", to_us(first.time - third.time));
    for (int index = 0; index < 2; index++) {
        const ReadoutResponse& response = index == 0 ? first : second;
        bool good = response.received && response.status == READOUT_OK && response.words.size() == 256;
        for (int word = 0; good && word < 256; word++) {
            uint32_t expected;
            good = expected_word(samples, capture.oldest_sample + 2 * (index * 256 + word), expected) &&
                   response.words[word] == expected;
        }
        tally.check(good, "request %d of the three: %s, 256 words equal to the fed samples", index + 1,
                    readout_status_name(response.status));
    }

    // Two hosts, each keeping two requests in flight over its own half of the buffer
    Endpoint other_host{{0x02, 0x00, 0x00, 0x00, 0x00, 0x05}, 0xC0A80A05, 7030};
    ReadoutClient second_client(harness.bench, harness.driver, other_host, {harness.image.mac, harness.image.ip, READOUT_PORT});
    harness.readout_clients.push_back(&second_client);
    Sweep own(readout, capture, samples);
    own.count = capture.words_stored / 2;
    own.depth = 1;
    Sweep others(second_client, capture, samples);
    others.first = capture.words_stored / 2;
    others.count = capture.words_stored - others.first;
    others.depth = 1;
    bool both = harness.bench.run_until(
        [&] {
            own.pump();
            others.pump();
            return own.done() && others.done();
        },
        2 * MILLISECOND);
    tally.check(both, "two hosts read their halves with one request each in flight");
    own.report("first host");
    others.report("second host");
    harness.readout_clients.pop_back();

    // A start while a fetch runs: the fetch ends first and is ok, every later request gets capturing
    uint32_t fetch = readout.send(0, 256);
    write_register(harness, CAPTURE_COMMAND, START, STATUS_OK, "start a capture while a read-out is fetched");
    ReadoutResponse fetched = readout.wait(fetch);
    bool good = fetched.received && fetched.status == READOUT_OK && fetched.words.size() == 256;
    for (int word = 0; good && word < 256; word++) {
        uint32_t expected;
        good = expected_word(samples, capture.oldest_sample + 2 * word, expected) && fetched.words[word] == expected;
    }
    tally.check(good, "read-out sent just before a start: %s with the old buffer's words",
                readout_status_name(fetched.status));
    ReadoutResponse later = readout.read(0, 1);
    tally.check(later.received && later.status == READOUT_CAPTURING, "read-out after the start: %s",
                readout_status_name(later.status));
    write_register(harness, CAPTURE_COMMAND, ABORT, STATUS_OK, "abort the capture");
    finish_capture(harness);
    return 0;
}

// Every stored word in requests of 4,096 words, two in flight, each next one sent 50 us after the last
// datagram of a request
int readout_late_host(Harness& harness) {
    static std::vector<uint16_t> samples = random_samples(250000, 71);
    if (!begin(harness, samples))
        return 1;

    // Capture about 30,000 words without a wrap
    constexpr int SIZE = 15;
    constexpr uint32_t POST = 30000;
    uint64_t low, high;
    if (!start_capture(harness, SIZE, POST, 0, low, high))
        return 1;
    write_register(harness, CAPTURE_COMMAND, TRIGGER, STATUS_OK, "trigger by register");
    if (!wait_stopped(harness, 5 * MILLISECOND))
        return 1;
    Capture capture = read_capture(harness);
    describe(capture);
    if (!capture.good)
        return 1;
    check_layout(capture, SIZE, POST, false);
    check_stored_words(harness, capture, samples);

    // Read every stored word with a host that answers late
    Sweep sweep(harness.readout, capture, samples);
    sweep.count = capture.words_stored;
    sweep.answer_delay = 50 * MICROSECOND;
    if (harness.options.inject == "late_host") {
        sweep.answer_delay = 1 * MILLISECOND;
        tally.note("injecting a bad input: the host answers 1 ms late");
    }
    tally.note("reading %u words in requests of %d words, two in flight, each next request sent %.0f us after the "
               "last datagram of a request", capture.words_stored, sweep.chunk, to_us(sweep.answer_delay));
    uint64_t requests = (capture.words_stored + sweep.chunk - 1) / sweep.chunk;
    Femtoseconds limit = requests * (sweep.answer_delay + 200 * MICROSECOND);
    if (!sweep.run(harness.bench, limit)) {
        tally.fail("late host: read-out did not finish within %.0f us", to_us(limit));
        sweep.give_up();
    }
    sweep.report("late host");
    tally.note("late host: %.2f words per us (%.1f MB/s) from the first request to the last datagram",
               sweep.overall_rate(), 4 * sweep.overall_rate());

    // The host's delay must not show between requests
    tally.check(sweep.largest_between() <= sweep.largest_within() + 8 * NANOSECOND,
                "late host: at most %.3f us from the last datagram of a request to the first of the next, %.3f us "
                "between two datagrams of one request", to_us(sweep.largest_between()),
                to_us(sweep.largest_within()));

    // Hold the sustained rate to the link's rate for these datagrams
    // The bound gives every datagram its frame, 8 bytes of preamble and the 12-byte gap, 8.848 us for
    // 256 words, so a datagram that leaves later than back to back fails it.
    tally.note("late host: bound %.2f words per us (%.1f MB/s), the link's rate for %llu datagrams after the first",
               sweep.line_rate(), 4 * sweep.line_rate(), static_cast<unsigned long long>(sweep.datagrams() - 1));
    tally.check(sweep.datagrams() > 1 && sweep.span() <= sweep.wire_time(),
                "sustained read-out rate %.2f words per us (%.1f MB/s) over %.1f us, bound %.2f (%.1f MB/s) over "
                "%.1f us", sweep.rate(), 4 * sweep.rate(), to_us(sweep.span()), sweep.line_rate(),
                4 * sweep.line_rate(), to_us(sweep.wire_time()));
    finish_capture(harness);
    return 0;
}

// Lose the sample clock during a capture
int capture_corr_reset(Harness& harness) {
    static std::vector<uint16_t> samples = random_samples(200000, 53);
    if (!begin(harness, samples))
        return 1;
    constexpr int SIZE = 14;
    uint64_t low, high;
    if (!start_capture(harness, SIZE, 1000, 0, low, high))
        return 1;
    harness.wait_sample(high + 6000);
    uint64_t stopped = harness.bench.sample_count();
    tally.note("sample clock stops at sample %llu, with the capture running", static_cast<unsigned long long>(stopped));
    harness.bench.mark_disturbed();
    harness.bench.stop_sample_clock(true);
    bool held = harness.bench.run_until([&] { return harness.bench.corr_in_reset(); }, 200 * MICROSECOND);
    tally.check(held, "corr reset asserted at %.3f us", to_us(harness.bench.now()));
    harness.bench.run_for(20 * MICROSECOND);

    Capture capture = read_capture(harness);
    describe(capture);
    if (!capture.good)
        return 1;
    tally.check((capture.status & (RUNNING | TRIGGERED | DONE | STREAM_LOST)) == STREAM_LOST,
                "CAPTURE_STATUS %08x: stopped on a lost sample stream, not triggered", capture.status);
    tally.check(capture.oldest_address == 0 && capture.words_stored == capture.last_address + 1 &&
                    capture.words_stored > 0,
                "LAST_ADDRESS %06x and WORDS_STORED %u", capture.last_address, capture.words_stored);
    uint64_t end = capture.oldest_sample + 2ull * capture.words_stored;
    tally.check(end <= stopped + 64 && end + 2 * FIFO_WORDS + 64 >= stopped,
                "the stored words end at sample %llu, the stream stopped near sample %llu",
                static_cast<unsigned long long>(end), static_cast<unsigned long long>(stopped));
    check_counters(harness, capture);
    check_stored_words(harness, capture, samples);
    read_back(harness, capture, samples, 0, capture.words_stored, "read-back while corr is held in reset");
    write_register(harness, CAPTURE_COMMAND, START, STATUS_REFUSED, "start while the sample stream is lost");

    // Restart the stream: the buffer stays readable, and a new capture may start
    harness.bench.run_for(100 * MICROSECOND);
    harness.bench.start_sample_clock();
    if (!harness.wait_corr_running(1))
        return 1;
    harness.bench.run_for(20 * MICROSECOND);
    uint32_t status = read_register(harness, CAPTURE_STATUS);
    tally.check((status & (STREAM_SEEN | STREAM_LOST)) == (STREAM_SEEN | STREAM_LOST),
                "CAPTURE_STATUS %08x after the restart: stream seen, the last capture still reported lost", status);
    read_back(harness, capture, samples, 0, capture.words_stored, "read-back after the restart");
    uint64_t new_low, new_high;
    start_capture(harness, 10, 100, 0, new_low, new_high);
    write_register(harness, CAPTURE_COMMAND, ABORT, STATUS_OK, "abort the new capture");
    finish_capture(harness);
    return 0;
}

// A board reset, which resets the sdram domain with sys, after a capture
int capture_board_reset(Harness& harness) {
    static std::vector<uint16_t> samples = random_samples(200000, 59);
    if (!begin(harness, samples))
        return 1;
    uint64_t low, high;
    if (!start_capture(harness, 12, 500, 0, low, high))
        return 1;
    write_register(harness, CAPTURE_COMMAND, TRIGGER, STATUS_OK, "trigger by register");
    if (!wait_stopped(harness, 1 * MILLISECOND))
        return 1;
    uint32_t stored = read_register(harness, 0x20024);
    tally.check(stored > 500, "WORDS_STORED %u before the reset", stored);

    // Pulse the board reset and open a new session
    uint64_t loads = harness.sdram.statistics().mode_loads;
    uint64_t initializations = harness.sdram.initializations();
    harness.bench.set_board_reset(true);
    harness.bench.run_for(1 * MICROSECOND);
    harness.bench.set_board_reset(false);
    bool entered = harness.bench.run_until([&] { return harness.bench.sys_in_reset(); }, 100 * MICROSECOND);
    bool left = entered && harness.bench.run_until(
                               [&] { return !harness.bench.sys_in_reset() && !harness.bench.rx_in_reset(); },
                               20 * MILLISECOND);
    tally.check(entered && left, "board reset pulse: sys reset asserted and released at %.3f us",
                to_us(harness.bench.now()));
    harness.bench.run_for(2 * MICROSECOND);
    tally.check(harness.client.open(0x66666666), "open a session after the reset");

    // The controller initializes the SDRAM again, and the capture registers start from their reset values
    wait_sdram_ready(harness);
    tally.check(harness.sdram.statistics().mode_loads > loads || harness.sdram.initializations() > initializations,
                "the SDRAM was initialized again after the sdram reset (%llu mode register loads before, %llu after)",
                static_cast<unsigned long long>(loads),
                static_cast<unsigned long long>(harness.sdram.statistics().mode_loads));
    Capture capture = read_capture(harness);
    describe(capture);
    tally.check(capture.good && capture.words_stored == 0 && capture.config == 0x18 && capture.post_words == 0x00800000,
                "after the reset: WORDS_STORED %u, CAPTURE_CONFIG %08x, CAPTURE_POST_WORDS %08x", capture.words_stored,
                capture.config, capture.post_words);
    ReadoutResponse empty = harness.readout.read(0, 1);
    tally.check(empty.received && empty.status == READOUT_NOT_STORED, "read-out after the reset: %s",
                readout_status_name(empty.status));
    finish_capture(harness);
    return 0;
}

// The aligned model case with the read-out at full rate throughout
int capture_aligned(Harness& harness, CaseData& data) {
    harness.require_sdram = true;
    harness.bench.set_samples(0, &data.samples);
    harness.records.expect(0, data, data.record_limit, data.record_limit, false, 0);
    harness.rings.expect(data);

    // Split the host lines at their first long pause, where the capture is taken
    size_t split = 0;
    for (size_t index = 1; index < data.host.size(); index++) {
        if (data.host[index].sample - data.host[index - 1].sample > 6000) {
            split = index;
            break;
        }
    }
    if (split == 0) {
        tally.fail("the case's host lines have no pause of 6,000 samples for the capture");
        return 1;
    }
    CaseData before = data, after = data;
    before.host.assign(data.host.begin(), data.host.begin() + split);
    after.host.assign(data.host.begin() + split, data.host.end());
    uint64_t resume = data.host[split].sample;

    if (!harness.start() || !wait_sdram_ready(harness) || !harness.wait_corr_running(0))
        return 1;
    harness.run_host_lines(before, UINT64_MAX, false);

    // Capture about 2,000 words
    uint64_t low, high;
    start_capture(harness, 11, 1500, 0, low, high);
    write_register(harness, CAPTURE_COMMAND, TRIGGER, STATUS_OK, "trigger by register");
    if (!wait_stopped(harness, 400 * MICROSECOND))
        return 1;
    Capture capture = read_capture(harness);
    describe(capture);
    if (!capture.good)
        return 1;
    check_layout(capture, 11, 1500, false);
    check_stored_words(harness, capture, data.samples);
    tally.check(harness.bench.sample_count() < resume, "capture done at sample %llu, before the next host line at %llu",
                static_cast<unsigned long long>(harness.bench.sample_count()), static_cast<unsigned long long>(resume));

    // Read the buffer round and round with two requests in flight while the case runs
    Sweep sweep(harness.readout, capture, data.samples);
    sweep.count = capture.words_stored;
    sweep.repeat = true;
    harness.watch = [&] { sweep.pump(); };
    uint64_t from = harness.bench.sample_count();
    harness.run_host_lines(after, UINT64_MAX, true);
    harness.bench.run_for(100 * MICROSECOND);
    sweep.stopping = true;
    harness.bench.run_until(
        [&] {
            sweep.pump();
            return sweep.done();
        },
        200 * MICROSECOND);
    harness.watch = nullptr;
    tally.note("read-out ran from sample %llu to %llu", static_cast<unsigned long long>(from),
               static_cast<unsigned long long>(harness.bench.sample_count()));
    sweep.report("read-out during the case");

    harness.final_ring_scan();
    harness.expect_read(MEASUREMENT_DROPS, 0, "MEASUREMENT_DROPS");
    harness.finish_checks();
    return 0;
}

// One capture over the whole buffer and past its wrap, with the rates of the controller
int capture_large(Harness& harness, int size_bits) {
    const uint32_t words = 1u << size_bits;
    const uint32_t post = words / 256;
    static std::vector<uint16_t> samples = random_samples(2ull * words + 2000000, 67);
    if (!begin(harness, samples))
        return 1;
    uint64_t low, high;
    if (!start_capture(harness, size_bits, post, 0, low, high))
        return 1;
    Femtoseconds started = harness.bench.now();

    // Poll until the buffer has wrapped
    uint32_t status = 0;
    uint64_t polls = 0;
    while (!harness.bench.timed_out) {
        harness.bench.run_for(1 * MILLISECOND);
        status = read_register(harness, CAPTURE_STATUS);
        if (++polls % 100 == 0)
            tally.note("%.0f ms into the capture, sample %llu, CAPTURE_STATUS %08x",
                       static_cast<double>(harness.bench.now() - started) / MILLISECOND,
                       static_cast<unsigned long long>(harness.bench.sample_count()), status);
        if ((status & WRAPPED) || !(status & RUNNING))
            break;
    }
    tally.check((status & (WRAPPED | RUNNING)) == (WRAPPED | RUNNING), "CAPTURE_STATUS %08x: running and wrapped", status);
    write_register(harness, CAPTURE_COMMAND, TRIGGER, STATUS_OK, "trigger by register");
    if (!wait_stopped(harness, 20 * MILLISECOND))
        return 1;
    Femtoseconds stopped = harness.bench.now();

    Capture capture = read_capture(harness);
    describe(capture);
    if (!capture.good)
        return 1;
    check_layout(capture, size_bits, post, true);
    check_counters(harness, capture);

    // Sustained rate and efficiency
    // The written words are counted from the start command, which is known within 35 samples.
    double seconds = static_cast<double>(stopped - started) / 1e15;
    double written = (capture.trigger_sample - low) / 2.0 + post + 1;
    double rate = written * 4 / seconds / 1e6;
    tally.check(std::abs(capture.write_clocks - written) <= 40,
                "WRITE_CLOCKS %u for about %.0f words written in %.3f s", capture.write_clocks, written, seconds);
    tally.check(rate > 32.0 && rate < 33.5, "sustained write rate %.2f MB/s, the stream gives 32.74 MB/s", rate);
    double efficiency = static_cast<double>(capture.write_clocks) / capture.busy_clocks;
    tally.check(efficiency >= 0.70, "SDRAM efficiency %.1f %% (WRITE_CLOCKS %u of BUSY_CLOCKS %u), the budget assumes 70 %%",
                100.0 * efficiency, capture.write_clocks, capture.busy_clocks);
    tally.check(!(capture.status & OVERFLOW) && capture.high_water < FIFO_WORDS,
                "no overflow, FIFO_HIGH_WATER %u of %d words", capture.high_water, FIFO_WORDS);
    check_stored_words(harness, capture, samples);

    // Windows of the read-back: oldest, around the address wrap, the trigger, the newest
    auto window = [&](uint64_t centre) {
        uint64_t first = centre > 2048 ? centre - 2048 : 0;
        return std::min<uint64_t>(first, capture.words_stored - 4096);
    };
    uint64_t to_wrap = (words - capture.oldest_address) & (words - 1);
    uint64_t to_trigger = (capture.trigger_address - capture.oldest_address) & (words - 1);
    read_back(harness, capture, samples, 0, 4096, "read-back of the oldest 4096 words");
    read_back(harness, capture, samples, window(to_wrap), 4096, "read-back of 4096 words around address 0");
    read_back(harness, capture, samples, window(to_trigger), 4096, "read-back of 4096 words around the trigger");
    read_back(harness, capture, samples, capture.words_stored - 4096, 4096, "read-back of the newest 4096 words");
    finish_capture(harness);
    return 0;
}

// Command streams written by hand for the model's own test
class Script {
public:
    enum Code { LOAD_MODE = 0, AUTO_REFRESH = 1, PRECHARGE = 2, ACTIVE = 3, WRITE = 4, READ = 5 };

    Script() : model(nullptr) {
        model.report = [this](const std::string& message) { messages.push_back(message); };
    }

    uint32_t idle(int clocks = 1) {
        uint32_t value = 0;
        for (int index = 0; index < clocks; index++)
            value = model.clock(pins());
        return value;
    }

    uint32_t issue(int code, int bank = 0, uint16_t address = 0, uint32_t data = 0) {
        SdramPins command = pins();
        command.cs_n = false;
        command.ras_n = code >> 2 & 1;
        command.cas_n = code >> 1 & 1;
        command.we_n = code & 1;
        command.ba = static_cast<uint8_t>(bank);
        command.a = address;
        if (code == WRITE) {
            command.dq = data;
            command.dq_oe = true;
        }
        return model.clock(command);
    }

    // WRITE and its seven further data words, the words from masked_from on with the given masks
    void write(int bank, int column, uint32_t base, uint16_t flags = 0, int masked_from = 8, uint8_t masks = 0xF) {
        issue(WRITE, bank, static_cast<uint16_t>(column | flags), base);
        for (int word = 1; word < 8; word++) {
            SdramPins data = pins();
            data.dq = base + word;
            data.dq_oe = true;
            if (word >= masked_from)
                data.dqm = masks;
            model.clock(data);
        }
    }

    // READ and the eight words that come back, the first six clocks after it
    std::vector<uint32_t> read(int bank, int column, uint16_t flags = 0) {
        std::vector<uint32_t> words;
        issue(READ, bank, static_cast<uint16_t>(column | flags));
        idle(4);
        for (int word = 0; word < 8; word++)
            words.push_back(idle());
        return words;
    }

    void initialize() {
        idle(20000);
        issue(PRECHARGE, 0, 0x400);
        idle(1);
        for (int index = 0; index < 8; index++) {
            issue(AUTO_REFRESH);
            idle(6);
        }
        issue(LOAD_MODE, 0, 0x0033);
        idle(1);
    }

    const std::string* saw(const std::string& text) const {
        for (const std::string& message : messages)
            if (message.find(text) != std::string::npos)
                return &message;
        return nullptr;
    }

    SdramPins pins() const {
        SdramPins idle_pins;
        idle_pins.cke = true;
        idle_pins.dqm = 0;
        idle_pins.dq_oe = drive;
        return idle_pins;
    }

    SdramModel model;
    std::vector<std::string> messages;
    bool drive = false;
};

// Check the model on legal and on spoiled command streams
int run_sdram_model_test(Harness&) {
    // Legal stream: initialization, writes, reads, auto precharge and refreshes
    {
        Script script;
        script.initialize();
        bool ready = script.model.ready();
        script.issue(Script::ACTIVE, 0, 5);
        script.idle(1);
        script.write(0, 8, 0x1000);
        script.idle(1);
        script.issue(Script::PRECHARGE, 0);
        script.idle(1);
        script.issue(Script::ACTIVE, 1, 7);
        script.idle(1);
        script.write(1, 0x1F8, 0x2000, 0x400);
        script.idle(3);
        script.issue(Script::ACTIVE, 0, 5);
        script.idle(1);
        std::vector<uint32_t> words = script.read(0, 8);
        script.issue(Script::PRECHARGE, 0);
        script.issue(Script::ACTIVE, 1, 7);
        script.idle(1);
        std::vector<uint32_t> last = script.read(1, 0x1F8, 0x400);
        script.idle(2);
        for (int index = 0; index < 3; index++) {
            script.issue(Script::AUTO_REFRESH);
            script.idle(700);
        }
        bool data = true;
        for (int word = 0; word < 8; word++) {
            data &= words[word] == 0x1000u + word;
            data &= last[word] == 0x2000u + word;
        }
        tally.check(ready && script.messages.empty() && data,
                    "legal stream: initialized, read data returned six clocks after READ, %zu messages%s%s",
                    script.messages.size(), script.messages.empty() ? "" : ", first: ",
                    script.messages.empty() ? "" : script.messages.front().c_str());
        // Mask the last five words of a second burst to the same columns
        script.issue(Script::ACTIVE, 2, 9);
        script.idle(1);
        script.write(2, 0, 0x3000);
        script.idle(1);
        script.write(2, 0, 0x4000, 0, 3);
        script.idle(1);
        std::vector<uint32_t> kept = script.read(2, 0);
        bool merged = true;
        for (int word = 0; word < 8; word++)
            merged &= kept[word] == (word < 3 ? 0x4000u : 0x3000u) + word;
        tally.check(merged && script.messages.empty(), "masked words keep their earlier contents");

        uint32_t where = SdramModel::address(5, 0, 8);
        tally.check(where == 0x2808 && script.model.word(where) == 0x1000,
                    "word address {row 5, bank 0, column 8} is %06x and holds %08x", where, script.model.word(where));
    }

    // Spoiled streams, each must be reported with the given text
    struct Spoiled {
        const char* what;
        const char* text;
        std::function<void(Script&)> run;
        bool initialize;
    };
    std::vector<Spoiled> cases = {
        {"PRECHARGE all before the power-up wait ends", "power-up wait",
         [](Script& s) { s.idle(19990); s.issue(Script::PRECHARGE, 0, 0x400); }, false},
        {"AUTO REFRESH before PRECHARGE all", "initialization: AUTO REFRESH",
         [](Script& s) { s.idle(20000); s.issue(Script::AUTO_REFRESH); }, false},
        {"seven auto refreshes", "after 7 auto refreshes",
         [](Script& s) {
             s.idle(20000);
             s.issue(Script::PRECHARGE, 0, 0x400);
             s.idle(1);
             for (int index = 0; index < 7; index++) {
                 s.issue(Script::AUTO_REFRESH);
                 s.idle(6);
             }
             s.issue(Script::LOAD_MODE, 0, 0x33);
         }, false},
        {"ACTIVE before LOAD MODE REGISTER", "initialization: ACTIVE",
         [](Script& s) {
             s.idle(20000);
             s.issue(Script::PRECHARGE, 0, 0x400);
             s.idle(1);
             s.issue(Script::ACTIVE, 0, 1);
         }, false},
        {"mode register of CAS latency 2", "LOAD MODE REGISTER with",
         [](Script& s) { s.idle(2); s.issue(Script::LOAD_MODE, 0, 0x0023); }, true},
        {"WRITE one clock after ACTIVE", "(tRCD)",
         [](Script& s) { s.issue(Script::ACTIVE, 0, 1); s.write(0, 0, 0); }, true},
        {"ACTIVE one clock after PRECHARGE", "(tRP)",
         [](Script& s) {
             s.issue(Script::ACTIVE, 0, 1);
             s.idle(5);
             s.issue(Script::PRECHARGE, 0);
             s.issue(Script::ACTIVE, 0, 2);
         }, true},
        {"PRECHARGE three clocks after ACTIVE", "(tRAS)",
         [](Script& s) { s.issue(Script::ACTIVE, 0, 1); s.idle(2); s.issue(Script::PRECHARGE, 0); }, true},
        {"ACTIVE to another bank one clock after ACTIVE", "(tRRD)",
         [](Script& s) { s.issue(Script::ACTIVE, 0, 1); s.issue(Script::ACTIVE, 1, 1); }, true},
        {"PRECHARGE one clock after the last write data", "(tWR)",
         [](Script& s) {
             s.issue(Script::ACTIVE, 0, 1);
             s.idle(1);
             s.write(0, 0, 0);
             s.issue(Script::PRECHARGE, 0);
         }, true},
        {"ACTIVE three clocks after AUTO REFRESH", "(tRFC",
         [](Script& s) { s.issue(Script::AUTO_REFRESH); s.idle(2); s.issue(Script::ACTIVE, 0, 1); }, true},
        {"ACTIVE one clock after LOAD MODE REGISTER", "(tMRD",
         [](Script& s) { s.issue(Script::LOAD_MODE, 0, 0x33); s.issue(Script::ACTIVE, 0, 1); }, true},
        {"no AUTO REFRESH for 800 clocks", "no AUTO REFRESH within 780",
         [](Script& s) { s.idle(800); }, true},
        {"READ of a bank without an open row", "has no open row",
         [](Script& s) { s.issue(Script::READ, 2, 0); }, true},
        {"ACTIVE to a bank with an open row", "whose row 1 is open",
         [](Script& s) { s.issue(Script::ACTIVE, 0, 1); s.idle(7); s.issue(Script::ACTIVE, 0, 2); }, true},
        {"AUTO REFRESH with a row open", "AUTO REFRESH while bank",
         [](Script& s) { s.issue(Script::ACTIVE, 3, 1); s.idle(7); s.issue(Script::AUTO_REFRESH); }, true},
        {"WRITE four clocks after WRITE", "(burst of 8)",
         [](Script& s) {
             s.issue(Script::ACTIVE, 0, 1);
             s.idle(1);
             s.issue(Script::WRITE, 0, 0);
             s.idle(3);
             s.issue(Script::WRITE, 0, 8);
         }, true},
        {"byte masks 3 over a write word", "with byte masks 3",
         [](Script& s) { s.issue(Script::ACTIVE, 0, 1); s.idle(1); s.write(0, 0, 0, 0, 4, 0x3); }, true},
        {"an unmasked word after a masked one", "written after a masked word",
         [](Script& s) {
             s.issue(Script::ACTIVE, 0, 1);
             s.idle(1);
             s.issue(Script::WRITE, 0, 0);
             SdramPins data = s.pins();
             data.dqm = 0xF;
             s.model.clock(data);
             data.dqm = 0;
             data.dq_oe = true;
             s.model.clock(data);
         }, true},
        {"READ at column 4", "not a multiple of 8",
         [](Script& s) { s.issue(Script::ACTIVE, 0, 1); s.idle(1); s.write(0, 0, 0); s.idle(1); s.issue(Script::READ, 0, 4); },
         true},
        {"write data not driven", "not driven",
         [](Script& s) { s.issue(Script::ACTIVE, 0, 1); s.idle(1); s.issue(Script::WRITE, 0, 0); s.idle(1); }, true},
        {"core drives DQ during read data", "drives DQ while",
         [](Script& s) {
             s.issue(Script::ACTIVE, 0, 1);
             s.idle(1);
             s.write(0, 0, 0x55);
             s.idle(1);
             s.issue(Script::READ, 0, 0);
             s.idle(3);
             s.drive = true;
             s.idle(1);
         }, true},
        {"READ of words never written", "never written",
         [](Script& s) { s.issue(Script::ACTIVE, 0, 1); s.idle(1); s.issue(Script::READ, 0, 16); }, true},
        {"row open past 100 us", "open for more than",
         [](Script& s) {
             s.issue(Script::ACTIVE, 0, 1);
             s.idle(10001);
         }, true},
        {"bench injection of a skipped refresh", "no AUTO REFRESH within",
         [](Script& s) {
             s.model.inject = SdramModel::Inject::SKIP_REFRESH;
             for (int index = 0; index < 6; index++) {
                 s.issue(Script::AUTO_REFRESH);
                 s.idle(700);
             }
         }, true},
        {"bench injection of a late ACTIVE", "(tRCD)",
         [](Script& s) {
             s.model.inject = SdramModel::Inject::LATE_ACTIVE;
             s.issue(Script::ACTIVE, 0, 1);
             s.idle(3);
             s.write(0, 0, 0);
         }, true},
    };
    for (const Spoiled& item : cases) {
        Script script;
        if (item.initialize)
            script.initialize();
        size_t before = script.messages.size();
        item.run(script);
        const std::string* caught = script.saw(item.text);
        tally.check(before == 0 && caught, "%s: %s", item.what,
                    caught ? caught->c_str() : script.messages.empty() ? "no message" : script.messages.front().c_str());
    }
    return 0;
}

}  // namespace

bool capture_injection(const std::string& what) { return what == "capture_size" || what == "late_host"; }

bool run_capture_scenario(Harness& harness, CaseData* data, int& result) {
    const std::string& scenario = harness.options.scenario;
    if (scenario == "sdram_model")
        result = run_sdram_model_test(harness);
    else if (scenario == "capture_register")
        result = capture_register(harness);
    else if (scenario == "capture_wrap")
        result = capture_wrap(harness);
    else if (scenario == "capture_pps")
        result = capture_pps(harness);
    else if (scenario == "readout_requests")
        result = readout_requests(harness);
    else if (scenario == "readout_late_host")
        result = readout_late_host(harness);
    else if (scenario == "capture_corr_reset")
        result = capture_corr_reset(harness);
    else if (scenario == "capture_board_reset")
        result = capture_board_reset(harness);
    else if (scenario == "capture_aligned")
        result = capture_aligned(harness, *data);
    else if (scenario == "capture_large")
        result = capture_large(harness, 18);
    else if (scenario == "capture_full")
        result = capture_large(harness, 24);
    else
        return false;
    return true;
}
