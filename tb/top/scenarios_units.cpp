// Front-end statistics, front-end SPI and PPS cases
#include <algorithm>
#include <array>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>

#include "Vaniseed_core.h"
#include "checks.h"
#include "harness.h"
#include "pps_pins.h"
#include "spi_target.h"

namespace {

constexpr uint32_t STATS_INTERVAL = 0x10020;
constexpr uint32_t STATS_INTERVAL_RESET = 0x00F9C180;
constexpr uint32_t STATS_BASE = 0x10100;
constexpr int BLOCK_WORDS = 12;

constexpr uint32_t FE_SPI_DATA = 0x0200;
constexpr uint32_t FE_SPI_COMMAND = 0x0204;
constexpr uint32_t FE_SPI_STATUS = 0x0208;

constexpr uint32_t PPS_IN_STATUS = 0x10040;
constexpr uint32_t PPS_IN_WINDOW = 0x1004C;
constexpr uint32_t PPS_OUT_CONTROL = 0x10050;
constexpr uint32_t PPS_OUT_START_LOW = 0x10054;
constexpr uint32_t PPS_OUT_START_HIGH = 0x10058;
constexpr uint32_t PPS_OUT_PERIOD = 0x1005C;
constexpr uint32_t PPS_OUT_WIDTH = 0x10060;
constexpr uint32_t PPS_OUT_NEXT_LOW = 0x10064;
constexpr int PPS_REGISTERS = 11;

constexpr Femtoseconds SYS_PERIOD = 8 * NANOSECOND;
constexpr Femtoseconds SAMPLE_TIME = static_cast<Femtoseconds>(1e15 / 16.368e6);

using Block = std::array<uint32_t, BLOCK_WORDS>;

// ---------------------------------------------------------------------------------------------------------
// Front-end statistics
// ---------------------------------------------------------------------------------------------------------

// Intervals and blocks written by python3 -m model.statistics
struct StatisticsModel {
    struct Write {
        uint64_t sample;
        int antenna;
        uint32_t value;
    };
    struct Interval {
        uint32_t number;
        uint64_t start;
        uint64_t end;
    };
    struct Range {
        uint32_t blanked_low, blanked_high, pulses_low, pulses_high;
    };

    uint64_t window = 0;
    std::vector<Write> writes;
    std::vector<Interval> intervals;
    std::map<std::pair<uint32_t, int>, Block> blocks;
    std::map<std::pair<uint32_t, int>, Range> ranges;
    bool spoil_empty_bank = false;

    bool load(const std::string& path, std::string& error) {
        std::ifstream stream(path);
        if (!stream) {
            error = "missing " + path;
            return false;
        }
        std::string line;
        int number = 0;
        while (std::getline(stream, line)) {
            number++;
            if (line.empty() || line[0] == '#')
                continue;
            std::istringstream fields(line);
            std::string kind;
            fields >> kind;
            bool good = true;
            if (kind == "window") {
                good = static_cast<bool>(fields >> window);
            } else if (kind == "interval_write" || kind == "blank_write") {
                Write write{0, -1, 0};
                fields >> write.sample;
                if (kind == "blank_write")
                    fields >> write.antenna;
                fields >> std::hex >> write.value >> std::dec;
                good = static_cast<bool>(fields);
                writes.push_back(write);
            } else if (kind == "interval") {
                Interval interval{};
                good = static_cast<bool>(fields >> interval.number >> interval.start >> interval.end);
                intervals.push_back(interval);
            } else if (kind == "block") {
                uint32_t interval = 0;
                int antenna = 0;
                Block words{};
                fields >> interval >> antenna >> std::hex;
                for (uint32_t& word : words)
                    fields >> word;
                good = static_cast<bool>(fields) && antenna >= 0 && antenna < 4;
                blocks[{interval, antenna}] = words;
            } else if (kind == "range") {
                uint32_t interval = 0;
                int antenna = 0;
                Range range{};
                good = static_cast<bool>(fields >> interval >> antenna >> range.blanked_low >> range.blanked_high >>
                                         range.pulses_low >> range.pulses_high);
                ranges[{interval, antenna}] = range;
            } else {
                good = false;
            }
            if (!good) {
                error = path + " line " + std::to_string(number) + " is not understood: " + line;
                return false;
            }
        }
        if (window == 0 || intervals.empty() || blocks.size() != 4 * intervals.size()) {
            error = path + " holds no window, no interval or an incomplete set of blocks";
            return false;
        }
        std::sort(writes.begin(), writes.end(), [](const Write& a, const Write& b) { return a.sample < b.sample; });
        return true;
    }

    // Number of the interval in the read bank during a sample period, away from a boundary
    uint32_t bank_at(uint64_t sample) const {
        uint32_t number = 0;
        for (const Interval& interval : intervals)
            if (interval.end <= sample)
                number = interval.number;
        return number;
    }

    bool block(uint32_t number, int antenna, Block& words) const {
        if (number == 0) {
            words.fill(0);
            if (spoil_empty_bank)
                words[1] = 1;
            return true;
        }
        auto found = blocks.find({number, antenna});
        if (found == blocks.end())
            return false;
        words = found->second;
        return true;
    }

    bool word_matches(uint32_t number, int antenna, int index, uint32_t word, const Block& expected) const {
        auto range = ranges.find({number, antenna});
        if (range != ranges.end() && index == 9)
            return word >= range->second.blanked_low && word <= range->second.blanked_high;
        if (range != ranges.end() && index == 10)
            return word >= range->second.pulses_low && word <= range->second.pulses_high;
        return word == expected[index];
    }
};

struct BurstRead {
    bool good = false;
    std::vector<uint32_t> words;
    uint64_t sent = 0;
    uint64_t answered = 0;
    std::vector<uint64_t> accesses;
};

enum class Verdict { MATCH, STRADDLE, MISMATCH };

// Samples from sending a burst to its first corr access, and from its first to its last access
struct Calibration {
    int64_t lead = 0;
    int64_t span = 0;
    int64_t correction = 0;
    bool known = false;
};

struct StatisticsRun {
    Harness& harness;
    const StatisticsModel& model;
    std::vector<uint64_t> accesses;
    Calibration calibration;
    int straddles = 0;
    int aimed = 0;
    int met = 0;
    int met_differ = 0;

    // Slack for the copy into the read bank a few corr clocks after the boundary
    static constexpr uint64_t COPY_SLACK = 2;

    BurstRead burst(int antenna) {
        BurstRead read;
        accesses.clear();
        read.sent = harness.bench.sample_count();
        Response response = harness.client.read(STATS_BASE + 0x40 * antenna, BLOCK_WORDS);
        read.answered = harness.bench.sample_count();
        read.accesses = accesses;
        read.good = response.received && response.status == STATUS_OK && response.words.size() == BLOCK_WORDS;
        read.words = response.words;
        if (!read.good)
            tally.fail("statistics block of antenna %d: burst read answered %s with %zu words", antenna,
                       status_name(response.status), response.words.size());
        if (read.accesses.size() >= 2) {
            calibration.lead = static_cast<int64_t>(read.accesses.front() - read.sent);
            calibration.span = static_cast<int64_t>(read.accesses.back() - read.accesses.front());
            calibration.known = true;
        }
        return read;
    }

    Verdict judge(int antenna, const BurstRead& read, std::string& why) const {
        char text[256];
        uint32_t low = model.bank_at(read.sent > COPY_SLACK ? read.sent - COPY_SLACK : 0);
        uint32_t high = model.bank_at(read.answered);
        uint32_t first = read.words[0], last = read.words[BLOCK_WORDS - 1];
        Block expected{}, later{};
        if (first == last) {
            if (first < low || first > high || !model.block(first, antenna, expected)) {
                std::snprintf(text, sizeof text, "interval %u, but intervals %u to %u were in the bank", first, low, high);
                why = text;
                return Verdict::MISMATCH;
            }
            for (int index = 0; index < BLOCK_WORDS; index++) {
                if (!model.word_matches(first, antenna, index, read.words[index], expected)) {
                    std::snprintf(text, sizeof text, "interval %u word %d (offset 0x%02x) reads %08x, the model has %08x",
                                  first, index, 4 * index, read.words[index], expected[index]);
                    why = text;
                    return Verdict::MISMATCH;
                }
            }
            return Verdict::MATCH;
        }

        // First and last words differ: the words must split into the earlier interval's and the later one's
        if (last != first + 1 || first < low || last > high || !model.block(first, antenna, expected) ||
            !model.block(last, antenna, later)) {
            std::snprintf(text, sizeof text, "first word %u and last word %u, intervals %u to %u were in the bank", first,
                          last, low, high);
            why = text;
            return Verdict::MISMATCH;
        }
        for (int split = 0; split < BLOCK_WORDS - 1; split++) {
            bool good = true;
            for (int index = 0; index < BLOCK_WORDS && good; index++)
                good = index <= split ? model.word_matches(first, antenna, index, read.words[index], expected)
                                      : model.word_matches(last, antenna, index, read.words[index], later);
            if (good)
                return Verdict::STRADDLE;
        }
        std::snprintf(text, sizeof text, "the words of intervals %u and %u do not split at one word", first, last);
        why = text;
        return Verdict::MISMATCH;
    }

    // Read a block until its first and last words agree, comparing every read with the model
    Verdict check_block(int antenna, BurstRead* first_read = nullptr) {
        Verdict first_verdict = Verdict::MISMATCH;
        for (int attempt = 1; attempt <= 3; attempt++) {
            BurstRead read = burst(antenna);
            if (!read.good)
                return Verdict::MISMATCH;
            std::string why;
            Verdict verdict = judge(antenna, read, why);
            if (attempt == 1) {
                first_verdict = verdict;
                if (first_read)
                    *first_read = read;
            }
            if (verdict == Verdict::MISMATCH) {
                tally.fail("statistics block of antenna %d read at samples %llu to %llu: %s", antenna,
                           static_cast<unsigned long long>(read.sent), static_cast<unsigned long long>(read.answered),
                           why.c_str());
                return Verdict::MISMATCH;
            }
            if (verdict == Verdict::MATCH) {
                tally.pass("statistics block of antenna %d, interval %u, read at samples %llu to %llu matches the model",
                           antenna, read.words[0], static_cast<unsigned long long>(read.sent),
                           static_cast<unsigned long long>(read.answered));
                return first_verdict;
            }
            straddles++;
            tally.pass("statistics block of antenna %d read across the end of interval %u (first word %u, last %u) "
                       "splits consistently, reading it again", antenna, read.words[BLOCK_WORDS - 1], read.words[0],
                       read.words[BLOCK_WORDS - 1]);
        }
        tally.fail("statistics block of antenna %d: three reads in a row had first and last words that differ", antenna);
        return Verdict::MISMATCH;
    }

    void read_all(const char* when) {
        tally.note("reading every antenna's statistics block %s, sample %llu", when,
                   static_cast<unsigned long long>(harness.bench.sample_count()));
        for (int antenna = 0; antenna < 4; antenna++)
            check_block(antenna);
    }

    // Aim a read of antenna 1's block so that the boundary falls between its first and last access
    void aim(uint64_t boundary) {
        int64_t offset = calibration.lead + calibration.span / 2 + calibration.correction;
        uint64_t send = boundary - static_cast<uint64_t>(std::max<int64_t>(offset, 0));
        if (!harness.wait_sample(send))
            return;
        BurstRead read;
        Verdict verdict = check_block(1, &read);
        if (read.accesses.empty()) {
            tally.fail("aimed read at the end of sample %llu: the corr bridge saw no access",
                       static_cast<unsigned long long>(boundary));
            return;
        }
        aimed++;
        uint64_t first = read.accesses.front(), last = read.accesses.back();
        bool hit = first < boundary && boundary <= last;
        met += hit;
        met_differ += hit && verdict == Verdict::STRADDLE;
        tally.note("aimed read %d: interval ends at sample %llu, accesses at samples %llu to %llu, %s", aimed,
                   static_cast<unsigned long long>(boundary), static_cast<unsigned long long>(first),
                   static_cast<unsigned long long>(last),
                   verdict == Verdict::STRADDLE ? "first and last words differ" : "first and last words agree");
        int64_t middle = static_cast<int64_t>(first + last) / 2;
        calibration.correction += middle - static_cast<int64_t>(boundary);
    }
};

int fe_statistics(Harness& harness, CaseData& data) {
    Bench& bench = harness.bench;
    StatisticsModel model;
    std::string error;
    if (!model.load(data.directory + "/statistics.txt", error)) {
        tally.fail("statistics expectations cannot be read: %s", error.c_str());
        return 1;
    }
    bool spoiled = harness.options.inject == "statistics";
    model.spoil_empty_bank = spoiled;
    const auto& intervals = model.intervals;
    tally.note("statistics model: %zu intervals, the first %llu samples long, %zu register writes, %zu blocks with a "
               "blanking range", intervals.size(), static_cast<unsigned long long>(intervals[0].end - intervals[0].start),
               model.writes.size(), model.ranges.size());

    StatisticsRun run{harness, model, {}, {}};
    bool last_pending = false;
    harness.watch = [&] {
        bool pending = bench.corr_bridge_pending();
        if (pending && !last_pending)
            run.accesses.push_back(bench.sample_count());
        last_pending = pending;
    };

    bench.set_samples(0, &data.samples);
    if (!harness.start() || !harness.wait_corr_running(0))
        return 1;
    harness.expect_read(STATS_INTERVAL, STATS_INTERVAL_RESET, "STATS_INTERVAL at reset");

    // Timeline of writes, reads and aimed reads
    enum Kind { WRITE, READ, AIM };
    struct Action {
        uint64_t sample;
        Kind kind;
        size_t index;
    };
    std::vector<Action> actions;
    for (size_t index = 0; index < model.writes.size(); index++)
        actions.push_back({model.writes[index].sample, WRITE, index});
    actions.push_back({8000, READ, 0});
    const size_t regular = std::min<size_t>(10, intervals.size() - 1);
    for (size_t index = 0; index < regular; index++)
        actions.push_back({intervals[index].end + 1000, READ, index + 1});
    for (size_t index = regular; index + 1 < intervals.size(); index++)
        actions.push_back({intervals[index].end - 600, AIM, index});
    std::stable_sort(actions.begin(), actions.end(), [](const Action& a, const Action& b) { return a.sample < b.sample; });

    for (const Action& action : actions) {
        // Report progress through the long first interval
        while (bench.sample_count() + 1636800 < action.sample) {
            if (!harness.wait_sample(bench.sample_count() + 1636800))
                return 1;
            tally.note("sample %llu at %.1f ms", static_cast<unsigned long long>(bench.sample_count()),
                       static_cast<double>(bench.now()) / MILLISECOND);
        }
        if (!harness.wait_sample(action.sample))
            return 1;

        if (action.kind == WRITE) {
            const StatisticsModel::Write& write = model.writes[action.index];
            uint32_t address = write.antenna < 0 ? STATS_INTERVAL : BLANK_CONTROL + 4 * write.antenna;
            uint64_t sent = bench.sample_count();
            Response response = harness.client.write(address, write.value);
            uint64_t answered = bench.sample_count();
            tally.check(response.received && response.status == STATUS_OK && answered + 2 <= write.sample + model.window,
                        "write %05x = %08x sent at sample %llu, answered %s at sample %llu (the model allows up to %llu)",
                        address, write.value, static_cast<unsigned long long>(sent), status_name(response.status),
                        static_cast<unsigned long long>(answered),
                        static_cast<unsigned long long>(write.sample + model.window - 2));
            if (write.antenna < 0)
                harness.expect_read(STATS_INTERVAL, write.value & 0x00FFFFFF, "STATS_INTERVAL after the write");
        } else if (action.kind == READ && action.index == 0) {
            run.read_all("before the first interval ends");
            harness.expect_status(harness.client.write(STATS_BASE + 0x24, 5), STATUS_REFUSED,
                                  "write to BLANKED_SAMPLES of antenna 0 (read-only)");
            if (spoiled) {
                tally.note("the injected fault is in the empty bank, so the case stops here");
                harness.finish_checks();
                return 0;
            }
        } else if (action.kind == READ) {
            char when[64];
            std::snprintf(when, sizeof when, "after interval %zu", action.index);
            run.read_all(when);
        } else {
            run.aim(intervals[action.index].end);
        }
    }

    tally.note("%d burst reads met an interval boundary and were read again", run.straddles);
    tally.check(run.met > 0, "%d of %d aimed reads had an interval end between their first and last corr access, "
                "%d of them read first and last words that differ", run.met, run.aimed, run.met_differ);
    harness.finish_checks();
    return 0;
}

// ---------------------------------------------------------------------------------------------------------
// Front-end SPI
// ---------------------------------------------------------------------------------------------------------

constexpr Femtoseconds SPI_PERIOD = 64 * SYS_PERIOD;

struct Poll {
    Femtoseconds sent;
    Femtoseconds answered;
    uint32_t value;
};

// One transfer from the command to done, with its pins checked by the target
// A word written while the transfer runs is kept for the next one
void spi_transfer(Harness& harness, SpiTarget& target, int front_end, uint32_t word, uint32_t expected,
                  bool try_refused, bool write_data = true, uint32_t next_word = 0) {
    RegisterClient& client = harness.client;
    Bench& bench = harness.bench;
    char what[96];
    std::snprintf(what, sizeof what, "write FE_SPI_DATA = %08x", word);
    if (write_data)
        harness.expect_status(client.write(FE_SPI_DATA, word), STATUS_OK, what);
    harness.expect_read(FE_SPI_DATA, word, "FE_SPI_DATA");

    // Start, then busy and not done
    size_t before = target.transfers().size();
    Femtoseconds asked = bench.now();
    std::snprintf(what, sizeof what, "write FE_SPI_COMMAND = %d", front_end);
    harness.expect_status(client.write(FE_SPI_COMMAND, front_end), STATUS_OK, what);
    bool good;
    uint32_t status = harness.read_value(FE_SPI_STATUS, good);
    tally.check(good && (status & 3) == 1, "FE_SPI_STATUS after the command reads %08x (busy, not done)", status);

    // A second command while busy
    if (try_refused) {
        int other = (front_end + 1) & 3;
        std::snprintf(what, sizeof what, "write FE_SPI_COMMAND = %d while the transfer runs", other);
        harness.expect_status(client.write(FE_SPI_COMMAND, other), STATUS_REFUSED, what);
        status = harness.read_value(FE_SPI_STATUS, good);
        tally.check(good && (status & 3) == 1, "FE_SPI_STATUS after the refused command reads %08x (busy)", status);
        std::snprintf(what, sizeof what, "write FE_SPI_DATA = %08x while the transfer runs", next_word);
        harness.expect_status(client.write(FE_SPI_DATA, next_word), STATUS_OK, what);
    }

    // Poll until done
    std::vector<Poll> polls;
    for (int attempt = 0; attempt < 100; attempt++) {
        Femtoseconds sent = bench.now();
        uint32_t value = harness.read_value(FE_SPI_STATUS, good);
        if (!good)
            break;
        polls.push_back({sent, bench.now(), value});
        if (value & 2)
            break;
    }
    bool done = !polls.empty() && (polls.back().value & 2);
    uint32_t last = polls.empty() ? 0 : polls.back().value;
    tally.check(done && last == (2u | static_cast<uint32_t>(front_end) << 4),
                "FE_SPI_STATUS reads %08x after %zu polls (done, not busy, front end %d)", last, polls.size(), front_end);

    // The word on the pins
    harness.bench.run_for(2 * SPI_PERIOD);
    if (!tally.check(target.transfers().size() == before + 1, "%zu transfers on the pins after the command (expected 1)",
                     target.transfers().size() - before))
        return;
    const SpiTransfer& transfer = target.transfers().back();
    tally.check(transfer.front_end == front_end && transfer.word == expected && transfer.bits == 32 && !transfer.aborted,
                "spi word of front end %d: %08x in %d bits to front end %d (expected %08x)", front_end, transfer.word,
                transfer.bits, transfer.front_end, expected);

    // Busy until the chip select rises, done within 34 clock periods of the command
    int early = 0, late = 0, idle = 0;
    Femtoseconds ready = transfer.select_fall + 35 * SPI_PERIOD;
    for (const Poll& poll : polls) {
        early += poll.answered < transfer.select_rise && (poll.value & 2);
        idle += poll.answered < transfer.select_rise && !(poll.value & 1);
        late += poll.sent > ready && !(poll.value & 2);
    }
    tally.check(early == 0 && idle == 0 && late == 0 && transfer.select_fall >= asked,
                "chip select low %.2f us from %.2f us after the command was sent; %d polls done early, %d not busy "
                "during the transfer, %d not done 35 clock periods after the chip select fell",
                to_us(transfer.select_rise - transfer.select_fall), to_us(transfer.select_fall - asked), early, idle,
                late);
}

int fe_spi(Harness& harness) {
    Bench& bench = harness.bench;
    RegisterClient& client = harness.client;
    bench.set_samples(0, nullptr);
    SpiTarget target(bench);
    harness.watch = [&] { target.edge(); };
    if (!harness.start())
        return 1;

    harness.expect_read(FE_SPI_STATUS, 0, "FE_SPI_STATUS at reset");
    harness.expect_read(FE_SPI_DATA, 0, "FE_SPI_DATA at reset");
    harness.expect_read(FE_SPI_COMMAND, 0, "FE_SPI_COMMAND");
    tally.check(target.transfers().empty() && !target.selected(), "no transfer on the pins before the first command");

    // One word to each front end, the second with a refused command and the third's word written during it
    const uint32_t words[4] = {0x80000001, 0x5A3C96E1, 0xFFFFFFFE, 0x0137ACE5};
    bool spoiled = harness.options.inject == "spi_word";
    if (spoiled)
        tally.note("injecting a bad input: the first word is expected with bit 0 flipped");
    for (int front_end = 0; front_end < 4; front_end++) {
        uint32_t expected = words[front_end] ^ (spoiled && front_end == 0 ? 1u : 0u);
        spi_transfer(harness, target, front_end, words[front_end], expected, front_end == 1, front_end != 2, words[2]);
    }
    tally.note("shortest chip select gap %llu sys clocks", static_cast<unsigned long long>(target.shortest_gap));

    // Sys reset in mid-transfer
    // The board reset is the only reset the bench can drive, and the sys reset takes corr with it.
    harness.expect_status(client.write(FE_SPI_DATA, 0xC3A55A3C), STATUS_OK, "write FE_SPI_DATA = c3a55a3c");
    harness.expect_status(client.write(FE_SPI_COMMAND, 3), STATUS_OK, "write FE_SPI_COMMAND = 3");
    bool midway = bench.run_until([&] { return target.bits_seen() >= 12; }, 20 * MICROSECOND);
    tally.check(midway, "transfer to front end 3 at bit %d when the board reset asserts", target.bits_seen());
    size_t before = target.transfers().size();
    bench.set_board_reset(true);
    bench.run_for(1 * MICROSECOND);
    bench.set_board_reset(false);
    bool entered = bench.run_until([&] { return bench.sys_in_reset(); }, 100 * MICROSECOND);
    bool left = entered && bench.run_until([&] { return !bench.sys_in_reset() && !bench.rx_in_reset(); }, 20 * MILLISECOND);
    tally.check(entered && left, "sys reset asserted and released at %.3f us", to_us(bench.now()));
    bool aborted = target.transfers().size() == before + 1 && target.transfers().back().aborted;
    tally.check(aborted && target.transfers().back().bits < 32,
                "the transfer ended at the sys reset after %d bits, pins idle %llu sys clocks after the reset was seen",
                aborted ? target.transfers().back().bits : -1,
                static_cast<unsigned long long>(target.reset_idle_cycles));
    bench.run_for(2 * MICROSECOND);
    tally.check(client.open(0x5E1F0003), "open after the sys reset");
    harness.expect_read(FE_SPI_STATUS, 0, "FE_SPI_STATUS after the sys reset");
    harness.expect_read(FE_SPI_DATA, 0, "FE_SPI_DATA after the sys reset");
    tally.check(target.transfers().size() == before + 1 && !target.selected(), "no transfer resumed after the sys reset");

    // A transfer after the reset
    spi_transfer(harness, target, 2, 0x0F0F5AA5, 0x0F0F5AA5, false);

    target.finish();
    harness.finish_checks();
    return 0;
}

// ---------------------------------------------------------------------------------------------------------
// PPS
// ---------------------------------------------------------------------------------------------------------

struct Pulse {
    uint64_t rise;
    uint64_t fall;
};

struct PpsRun {
    Harness& harness;
    PpsPins& pins;
    bool spoiled;
    uint64_t pulse_shift = 0;
    int stamped = 0;

    uint64_t sample() const { return harness.bench.sample_count(); }

    // Write a 48-bit count into a low and high register pair
    void write_count(uint32_t low_address, uint64_t value, const char* name) {
        char what[96];
        std::snprintf(what, sizeof what, "write %s = %llu", name, static_cast<unsigned long long>(value));
        harness.expect_status(harness.client.write(low_address, {static_cast<uint32_t>(value),
                                                                 static_cast<uint32_t>(value >> 32) & 0xFFFF}),
                              STATUS_OK, what);
    }

    void write(uint32_t address, uint32_t value, const char* name) { expect(address, value, STATUS_OK, name); }

    void expect(uint32_t address, uint32_t value, int status, const char* name) {
        char what[128];
        std::snprintf(what, sizeof what, "write %s = %u", name, value);
        harness.expect_status(harness.client.write(address, value), status, what);
    }

    bool read_registers(std::vector<uint32_t>& words) {
        Response response = harness.client.read(PPS_IN_STATUS, PPS_REGISTERS);
        words = response.words;
        return tally.check(response.received && response.status == STATUS_OK && words.size() == PPS_REGISTERS,
                           "burst read of the PPS registers: %s, %zu words", status_name(response.status), words.size());
    }

    void expect_reset_values(const char* when) {
        const uint32_t reset[PPS_REGISTERS] = {0, 0, 0, 0x00FA0170, 0, 0, 0, 0x00F9C180, 0x0018F9C0, 0, 0};
        std::vector<uint32_t> words;
        if (!read_registers(words))
            return;
        std::string wrong;
        for (int index = 0; index < PPS_REGISTERS; index++) {
            if (words[index] == reset[index])
                continue;
            char text[64];
            std::snprintf(text, sizeof text, ", %05x reads %08x (reset %08x)", PPS_IN_STATUS + 4 * index, words[index],
                          reset[index]);
            wrong += text;
        }
        tally.check(wrong.empty(), "PPS registers %s hold their reset values%s", when, wrong.c_str());
    }

    // Raise pps_in at a time, hold it for a while, and check the stamp
    void stamped_edge(Femtoseconds at, int expected_edges, const char* what) {
        size_t index = pins.rises.size();
        pins.drive(true, at);
        pins.drive(false, at + 2 * MICROSECOND);
        harness.bench.run_until([&] { return !pins.driving(); }, at - harness.bench.now() + 10 * MICROSECOND);
        harness.bench.run_for(2 * MICROSECOND);
        if (!tally.check(pins.rises.size() == index + 1, "pps_in rise %s driven", what))
            return;
        const PpsPins::InputRise& rise = pins.rises[index];
        double low = spoiled ? 3.0 : 1.0;
        std::vector<CorrLabel> allowed = pins.stamp_candidates(rise, low, low + 1.0);

        std::vector<uint32_t> words;
        if (!read_registers(words))
            return;
        uint64_t count = (static_cast<uint64_t>(words[2] & 0xFFFF) << 32) | words[1];
        int phase = (words[2] >> 16) & 7;
        const CorrLabel* match = nullptr;
        for (const CorrLabel& label : allowed)
            if (label.count == count && label.phase == phase && label.running)
                match = &label;
        double delay = 0.0;
        for (const CorrLabel& label : rise.after)
            if (label.count == count && label.phase == phase)
                delay = static_cast<double>(label.time - rise.time) / NANOSECOND;
        uint32_t status = words[0];
        tally.check(match && (status & 3) == 1 && (status >> 16) == static_cast<uint32_t>(expected_edges),
                    "pps_in edge %s at %.3f us: stamp sample %llu phase %d, %.1f ns after the pin edge (allowed %.0f to "
                    "%.0f corr clocks, %zu candidates), PPS_IN_STATUS %08x (expected %d edges, no missing pulse)",
                    what, to_us(rise.time), static_cast<unsigned long long>(count), phase, delay, low, low + 1.0,
                    allowed.size(), status, expected_edges);
        stamped++;
    }

    // Compare pps_out's changes from one index on with the expected pulses
    size_t expect_pulses(size_t first, const std::vector<Pulse>& pulses, int run, const char* what) {
        const auto& changes = pins.output_changes;
        size_t index = first;
        for (size_t number = 0; number < pulses.size(); number++) {
            const Pulse& pulse = pulses[number];
            bool good = index + 1 < changes.size();
            uint64_t rise_count = 0, fall_count = 0;
            int rise_phase = -1, fall_phase = -1;
            if (good) {
                const auto& rise = changes[index];
                const auto& fall = changes[index + 1];
                rise_count = rise.label.count;
                fall_count = fall.label.count;
                rise_phase = rise.label.phase;
                fall_phase = fall.label.phase;
                good = rise.level && !fall.level && rise.at_corr_edge && fall.at_corr_edge && rise.label.run == run &&
                       fall.label.run == run && rise_count == pulse.rise + pulse_shift && fall_count == pulse.fall &&
                       rise_phase == 1 && fall_phase == 1;
            }
            tally.check(good, "pps_out %s pulse %zu: rose at sample %llu phase %d, fell at sample %llu phase %d "
                        "(expected %llu and %llu, phase 1)", what, number, static_cast<unsigned long long>(rise_count),
                        rise_phase, static_cast<unsigned long long>(fall_count), fall_phase,
                        static_cast<unsigned long long>(pulse.rise), static_cast<unsigned long long>(pulse.fall));
            index += 2;
        }
        return index;
    }

    void expect_quiet(size_t first, const char* what) {
        const auto& changes = pins.output_changes;
        size_t extra = changes.size() - std::min(first, changes.size());
        tally.check(extra == 0, "pps_out %s: %zu further changes", what, extra);
        for (size_t index = first; index < changes.size() && index < first + 4; index++)
            tally.note("pps_out %s at sample %llu phase %d", changes[index].level ? "rose" : "fell",
                       static_cast<unsigned long long>(changes[index].label.count), changes[index].label.phase);
    }

    uint64_t read_next(bool& good) {
        Response response = harness.client.read(PPS_OUT_NEXT_LOW, 2);
        good = response.received && response.status == STATUS_OK && response.words.size() == 2;
        return good ? (static_cast<uint64_t>(response.words[1] & 0xFFFF) << 32) | response.words[0] : 0;
    }
};

int pps(Harness& harness) {
    Bench& bench = harness.bench;
    bench.set_samples(0, nullptr);
    PpsPins pins(bench);
    PpsRun run{harness, pins, harness.options.inject == "pps_stamp"};
    if (run.spoiled)
        tally.note("injecting a bad input: stamps are expected 3 to 4 corr clocks after the pin edge");
    if (harness.options.inject == "pps_pulse") {
        run.pulse_shift = 1;
        tally.note("injecting a bad input: every pps_out rise is expected one sample late");
    }

    // Raise pps_in a chosen number of corr clocks after the corr reset ends, first in the first corr cycle
    bool was_in_reset = false;
    int since_release = -1;
    int release_delay = 0;
    bool release_armed = true;
    Femtoseconds early_rise = NEVER;
    bool early_running = true;
    uint64_t high_in_reset = 0;
    bench.after_corr_edge = [&] {
        bool reset = bench.corr_in_reset();
        if (reset)
            since_release = -1;
        else if (was_in_reset)
            since_release = 0;
        else if (since_release >= 0)
            since_release++;
        if (release_armed && since_release == release_delay) {
            release_armed = false;
            early_rise = bench.now();
            early_running = bench.sample_running();
            pins.drive(true, bench.now());
        }
        if (since_release == release_delay + 3)
            early_running |= bench.sample_running();
        was_in_reset = reset;
        pins.corr_edge();
    };
    harness.watch = [&] {
        pins.sys_edge();
        if (bench.corr_in_reset() && bench.top()->pps_out)
            high_in_reset++;
    };

    if (!harness.start() || !harness.wait_corr_running(0))
        return 1;
    tally.check(early_rise != NEVER && !early_running,
                "pps_in rose at %.3f us in the first corr cycle after the corr reset ended, before the sample stream ran",
                to_us(early_rise));
    bench.run_for(20 * MICROSECOND);
    run.expect_reset_values("with pps_in high since the first corr cycle");
    pins.drive(false, bench.now());
    bench.run_for(2 * MICROSECOND);

    // Stamped edges at fifteen positions within a sample period, three in each corr clock period
    int edges = 0;
    for (int index = 0; index < 15; index++) {
        char what[32];
        std::snprintf(what, sizeof what, "%d", index + 1);
        const CorrLabel& label = pins.label();
        Femtoseconds period_start = label.time - label.phase * static_cast<Femtoseconds>(PpsPins::CORR_PERIOD);
        Femtoseconds at = period_start + 700 * SAMPLE_TIME + index * SAMPLE_TIME / 15 + 1 * NANOSECOND;
        run.stamped_edge(at, ++edges, what);
    }

    // Missing pulse with a short window
    constexpr uint32_t WINDOW = 3000;
    run.write(PPS_IN_WINDOW, WINDOW, "PPS_IN_WINDOW");
    bool good;
    uint64_t stamp = harness.read_value(PPS_IN_STATUS + 4, good);
    uint64_t deadline = stamp + WINDOW;
    int before = 0, after = 0, wrong = good ? 0 : 1;
    if (harness.wait_sample(deadline - 400)) {
        while (bench.sample_count() < deadline + 400) {
            uint64_t sent = bench.sample_count();
            bool good;
            uint32_t status = harness.read_value(PPS_IN_STATUS, good);
            uint64_t answered = bench.sample_count();
            if (!good) {
                wrong++;
                break;
            }
            if (answered + 1 < deadline) {
                before++;
                wrong += (status & 2) != 0;
            } else if (sent > deadline + 2) {
                after++;
                wrong += (status & 2) == 0;
            }
        }
    }
    tally.check(before > 0 && after > 0 && wrong == 0,
                "missing pulse flag over PPS_IN_WINDOW = %u after the stamp at sample %llu: %d reads before the window "
                "ended, %d after it, %d wrong", WINDOW, static_cast<unsigned long long>(stamp), before, after, wrong);
    harness.wait_sample(deadline + 3 * WINDOW);
    uint32_t status = harness.read_value(PPS_IN_STATUS, good);
    tally.check(good && (status & 3) == 3, "PPS_IN_STATUS %08x three windows later (missing flag held)", status);
    run.stamped_edge(bench.now() + 5 * MICROSECOND, ++edges, "after the missing pulse");

    // Register rules: a period below 2 and a width of 0 are refused, nothing else
    constexpr uint64_t PERIOD = 1000, WIDTH = 300, NEW_PERIOD = 700;
    run.write(PPS_OUT_PERIOD, PERIOD, "PPS_OUT_PERIOD, below the reset width, while disabled");
    run.write(PPS_OUT_WIDTH, WIDTH, "PPS_OUT_WIDTH");
    run.write(PPS_OUT_PERIOD, PERIOD, "PPS_OUT_PERIOD");
    run.expect(PPS_OUT_PERIOD, 1, STATUS_REFUSED, "PPS_OUT_PERIOD");
    run.expect(PPS_OUT_WIDTH, 0, STATUS_REFUSED, "PPS_OUT_WIDTH");
    harness.expect_read(PPS_OUT_PERIOD, PERIOD, "PPS_OUT_PERIOD after the refused write");
    harness.expect_read(PPS_OUT_WIDTH, WIDTH, "PPS_OUT_WIDTH after the refused write");

    // Statistics interval: below 1,024 samples refused, 1,024 taken, then the old value back
    bool low_taken = harness.options.inject == "stats_minimum";
    if (low_taken)
        tally.note("injecting a bad input: STATS_INTERVAL 1023 is expected to be taken");
    uint32_t interval = harness.read_value(STATS_INTERVAL, good);
    tally.check(good && interval == STATS_INTERVAL_RESET, "STATS_INTERVAL reads %u before the writes (expected %u)",
                interval, STATS_INTERVAL_RESET);
    run.expect(STATS_INTERVAL, 1023, low_taken ? STATUS_OK : STATUS_REFUSED, "STATS_INTERVAL");
    harness.expect_read(STATS_INTERVAL, low_taken ? 1023 : interval, "STATS_INTERVAL after the write of 1023");
    run.write(STATS_INTERVAL, 1024, "STATS_INTERVAL");
    harness.expect_read(STATS_INTERVAL, 1024, "STATS_INTERVAL after the write of 1024");
    run.write(STATS_INTERVAL, interval, "STATS_INTERVAL");
    harness.expect_read(STATS_INTERVAL, interval, "STATS_INTERVAL restored");

    // Enables refused for a width not below the period and for a start not ahead
    size_t first_change = pins.output_changes.size();
    run.write(PPS_OUT_WIDTH, PERIOD, "PPS_OUT_WIDTH, equal to the period");
    run.write_count(PPS_OUT_START_LOW, run.sample() + 100000, "PPS_OUT_START");
    run.expect(PPS_OUT_CONTROL, 1, STATUS_REFUSED, "PPS_OUT_CONTROL with the width equal to the period");
    harness.expect_read(PPS_OUT_CONTROL, 0, "PPS_OUT_CONTROL after the refused enable");
    run.write(PPS_OUT_CONTROL, 0, "PPS_OUT_CONTROL");
    run.write(PPS_OUT_WIDTH, WIDTH, "PPS_OUT_WIDTH");
    uint64_t past = run.sample() - 3 * PERIOD - PERIOD / 2;
    run.write_count(PPS_OUT_START_LOW, past, "PPS_OUT_START, already past");
    run.expect(PPS_OUT_CONTROL, 1, STATUS_REFUSED, "PPS_OUT_CONTROL with a start already past");
    harness.expect_read(PPS_OUT_CONTROL, 0, "PPS_OUT_CONTROL after the refused enable");
    run.write(PPS_OUT_CONTROL, 0, "PPS_OUT_CONTROL");
    harness.wait_sample(run.sample() + 2 * PERIOD);
    run.expect_quiet(first_change, "after the refused enables");

    // Output pulses with a short period and width
    uint64_t start = run.sample() + 3000;
    run.write_count(PPS_OUT_START_LOW, start, "PPS_OUT_START");
    first_change = pins.output_changes.size();
    run.write(PPS_OUT_CONTROL, 1, "PPS_OUT_CONTROL");
    uint64_t next = run.read_next(good);
    tally.check(good && next == start, "PPS_OUT_NEXT reads %llu before the first pulse (expected %llu)",
                static_cast<unsigned long long>(next), static_cast<unsigned long long>(start));
    harness.wait_sample(start + PERIOD / 2);
    next = run.read_next(good);
    tally.check(good && next == start + PERIOD, "PPS_OUT_NEXT reads %llu after the first pulse (expected %llu)",
                static_cast<unsigned long long>(next), static_cast<unsigned long long>(start + PERIOD));

    // A new period and start committed between pulses 1 and 2 apply after pulse 2
    harness.wait_sample(start + PERIOD + WIDTH + 100);
    uint64_t second = start + 2 * PERIOD;
    uint64_t restart = second + 1500;
    run.write(PPS_OUT_PERIOD, NEW_PERIOD, "PPS_OUT_PERIOD while enabled");
    run.write_count(PPS_OUT_START_LOW, restart, "PPS_OUT_START while enabled");
    harness.wait_sample(second + PERIOD / 2);
    next = run.read_next(good);
    tally.check(good && next == restart, "PPS_OUT_NEXT reads %llu after pulse 2 (expected the new start %llu)",
                static_cast<unsigned long long>(next), static_cast<unsigned long long>(restart));

    // A start committed alone that is behind the next pulse stops the output after that pulse
    harness.wait_sample(restart + NEW_PERIOD + WIDTH + 100);
    uint64_t last_pulse = restart + 2 * NEW_PERIOD;
    uint64_t stale = run.sample() + 200;
    run.write_count(PPS_OUT_START_LOW, stale, "PPS_OUT_START while enabled, behind the next pulse");
    tally.check(stale < last_pulse && run.sample() < stale, "the start %llu is ahead when committed at sample %llu and "
                "behind the next pulse %llu", static_cast<unsigned long long>(stale),
                static_cast<unsigned long long>(run.sample()), static_cast<unsigned long long>(last_pulse));
    harness.wait_sample(last_pulse + 3 * PERIOD);
    std::vector<Pulse> pulses;
    for (uint64_t count : {start, start + PERIOD, second, restart, restart + NEW_PERIOD, last_pulse})
        pulses.push_back({count, count + WIDTH});
    size_t end = run.expect_pulses(first_change, pulses, 0, "short period");
    run.expect_quiet(end, "after the output stopped");
    harness.expect_read(PPS_OUT_CONTROL, 2, "PPS_OUT_CONTROL after the stop (stopped, not enabled)");

    // An enable clears the stop, and the restart comes during a pulse
    run.write(PPS_OUT_CONTROL, 0, "PPS_OUT_CONTROL");
    run.write(PPS_OUT_PERIOD, PERIOD, "PPS_OUT_PERIOD");
    harness.wait_sample(run.sample() + WIDTH + 10);
    start = run.sample() + 2000;
    run.write_count(PPS_OUT_START_LOW, start, "PPS_OUT_START");
    first_change = pins.output_changes.size();
    run.write(PPS_OUT_CONTROL, 1, "PPS_OUT_CONTROL");
    harness.expect_read(PPS_OUT_CONTROL, 1, "PPS_OUT_CONTROL after the enable");
    harness.wait_sample(start + 2 * PERIOD + 100);
    pins.drive(true, bench.now());
    bench.run_for(1 * MICROSECOND);
    tally.check(bench.top()->pps_out && bench.top()->pps_in, "pps_out and pps_in high at sample %llu before the restart",
                static_cast<unsigned long long>(run.sample()));
    run.expect_pulses(first_change, {{start, start + WIDTH}, {start + PERIOD, start + PERIOD + WIDTH}}, 0,
                      "before the restart");

    // Corr restart with pps_out high and pps_in high
    size_t restart_change = pins.output_changes.size();
    bench.mark_disturbed();
    bench.stop_sample_clock(true);
    bool held = bench.run_until([&] { return bench.corr_in_reset(); }, 200 * MICROSECOND);
    Femtoseconds reset_at = bench.now();
    tally.check(held, "corr reset asserted at %.3f us after the sample clock stopped", to_us(reset_at));
    bench.run_for(200 * MICROSECOND);
    bench.start_sample_clock();
    if (!harness.wait_corr_running(1))
        return 1;
    bench.run_for(300 * MICROSECOND);

    const auto& changes = pins.output_changes;
    bool fell = changes.size() == restart_change + 1 && !changes[restart_change].level &&
                changes[restart_change].time <= reset_at + SYS_PERIOD && changes[restart_change].corr_in_reset;
    tally.check(fell && high_in_reset == 0,
                "pps_out went low with the corr reset (%zu changes since, first at %.3f us) and stayed low; "
                "%llu sys clocks high in reset", changes.size() - restart_change,
                changes.size() > restart_change ? to_us(changes[restart_change].time) : 0.0,
                static_cast<unsigned long long>(high_in_reset));
    run.expect_reset_values("after the restart, with pps_in high across it");

    // No missing flag before the first edge of the new run, even with a short window
    run.write(PPS_IN_WINDOW, 200, "PPS_IN_WINDOW");
    harness.wait_sample(run.sample() + 2000);
    harness.expect_read(PPS_IN_STATUS, 0, "PPS_IN_STATUS with no edge since the restart");
    run.write(PPS_IN_WINDOW, 0x00FA0170, "PPS_IN_WINDOW");

    // Enable again in the new run, then a stamped edge counted from 1
    start = run.sample() + 2000;
    run.write(PPS_OUT_PERIOD, PERIOD, "PPS_OUT_PERIOD");
    run.write(PPS_OUT_WIDTH, WIDTH, "PPS_OUT_WIDTH");
    run.write_count(PPS_OUT_START_LOW, start, "PPS_OUT_START");
    first_change = restart_change + 1;
    run.write(PPS_OUT_CONTROL, 1, "PPS_OUT_CONTROL");
    harness.wait_sample(start + WIDTH + 100);
    run.expect_pulses(first_change, {{start, start + WIDTH}}, 1, "after the restart");
    pins.drive(false, bench.now());
    bench.run_for(2 * MICROSECOND);
    run.stamped_edge(bench.now() + 3 * MICROSECOND, 1, "after the restart");

    // Restart with pps_in low and raise it once the synchronizer has seen it low, before the stream runs
    pins.drive(false, bench.now());
    bench.run_for(2 * MICROSECOND);
    release_delay = 5;
    release_armed = true;
    early_rise = NEVER;
    bench.mark_disturbed();
    bench.stop_sample_clock(true);
    held = bench.run_until([&] { return bench.corr_in_reset(); }, 200 * MICROSECOND);
    bench.run_for(200 * MICROSECOND);
    bench.start_sample_clock();
    if (!held || !harness.wait_corr_running(2))
        return 1;
    tally.check(early_rise != NEVER && !early_running,
                "pps_in rose at %.3f us, %d corr clocks after the corr reset ended, and the stream did not run for 3 "
                "more", to_us(early_rise), release_delay);
    bench.run_for(20 * MICROSECOND);
    harness.expect_read(PPS_IN_STATUS, 0, "PPS_IN_STATUS after an edge that came before the stream ran");

    tally.note("%d pps_in edges stamped, %zu pps_out changes seen", run.stamped, pins.output_changes.size());
    harness.finish_checks();
    return 0;
}

// Width and period writes that would meet or cross each other while the output runs
int pps_width_period(Harness& harness) {
    Bench& bench = harness.bench;
    bench.set_samples(0, nullptr);
    PpsPins pins(bench);
    PpsRun run{harness, pins, false};
    bench.after_corr_edge = [&] { pins.corr_edge(); };
    harness.watch = [&] { pins.sys_edge(); };
    if (!harness.start() || !harness.wait_corr_running(0))
        return 1;
    bench.run_for(20 * MICROSECOND);

    // Pulses of 300 samples every 1,000
    constexpr uint64_t PERIOD = 1000, WIDTH = 300;
    run.write(PPS_OUT_PERIOD, PERIOD, "PPS_OUT_PERIOD");
    run.write(PPS_OUT_WIDTH, WIDTH, "PPS_OUT_WIDTH");
    uint64_t start = run.sample() + 3000;
    run.write_count(PPS_OUT_START_LOW, start, "PPS_OUT_START");
    size_t first_change = pins.output_changes.size();
    run.write(PPS_OUT_CONTROL, 1, "PPS_OUT_CONTROL");
    harness.wait_sample(start + PERIOD + WIDTH + 100);

    // Each write that would leave the width at or above the period is refused while the output runs
    int refused = harness.options.inject == "pps_width_spoil" ? STATUS_OK : STATUS_REFUSED;
    if (refused == STATUS_OK)
        tally.note("injecting a bad input: the writes are expected to be taken");
    run.expect(PPS_OUT_WIDTH, PERIOD, refused, "PPS_OUT_WIDTH, equal to the period, while enabled");
    run.expect(PPS_OUT_WIDTH, PERIOD + 1, refused, "PPS_OUT_WIDTH, above the period, while enabled");
    run.expect(PPS_OUT_PERIOD, WIDTH, refused, "PPS_OUT_PERIOD, equal to the width, while enabled");
    run.expect(PPS_OUT_PERIOD, WIDTH - 1, refused, "PPS_OUT_PERIOD, below the width, while enabled");
    harness.expect_read(PPS_OUT_PERIOD, PERIOD, "PPS_OUT_PERIOD after the refused writes");
    harness.expect_read(PPS_OUT_WIDTH, WIDTH, "PPS_OUT_WIDTH after the refused writes");
    harness.expect_read(PPS_OUT_CONTROL, 1, "PPS_OUT_CONTROL after the refused writes (enabled)");

    // The output runs on with the settings in force
    uint64_t pulses_done = (run.sample() + 3 * PERIOD - start) / PERIOD;
    harness.wait_sample(start + pulses_done * PERIOD + WIDTH + 100);
    std::vector<Pulse> pulses;
    for (uint64_t number = 0; number <= pulses_done; number++)
        pulses.push_back({start + number * PERIOD, start + number * PERIOD + WIDTH});
    run.expect_pulses(first_change, pulses, 0, "after the refused writes");

    // One below the period is taken, and while disabled the width is not checked against the period
    run.write(PPS_OUT_WIDTH, PERIOD - 1, "PPS_OUT_WIDTH, one below the period, while enabled");
    harness.expect_read(PPS_OUT_WIDTH, PERIOD - 1, "PPS_OUT_WIDTH after the write one below the period");
    run.write(PPS_OUT_CONTROL, 0, "PPS_OUT_CONTROL");
    run.write(PPS_OUT_WIDTH, PERIOD, "PPS_OUT_WIDTH, equal to the period, while disabled");
    harness.expect_read(PPS_OUT_WIDTH, PERIOD, "PPS_OUT_WIDTH after the write while disabled");
    run.write_count(PPS_OUT_START_LOW, run.sample() + 3000, "PPS_OUT_START");
    run.expect(PPS_OUT_CONTROL, 1, STATUS_REFUSED, "PPS_OUT_CONTROL with the width equal to the period");
    bench.run_for(10 * MICROSECOND);
    tally.check(!bench.top()->pps_out, "pps_out low after the output was disabled");
    harness.finish_checks();
    return 0;
}

}  // namespace

bool unit_injection(const std::string& what) {
    return what == "statistics" || what == "spi_word" || what == "pps_stamp" || what == "pps_pulse" ||
           what == "stats_minimum" || what == "pps_width_spoil";
}

bool run_unit_scenario(Harness& harness, CaseData* data, int& result) {
    const std::string& scenario = harness.options.scenario;
    if (scenario == "fe_statistics")
        result = data ? fe_statistics(harness, *data) : 1;
    else if (scenario == "fe_spi")
        result = fe_spi(harness);
    else if (scenario == "pps")
        result = pps(harness);
    else if (scenario == "pps_width_period")
        result = pps_width_period(harness);
    else
        return false;
    return true;
}
