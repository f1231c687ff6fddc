// Record and ring checkers
#pragma once

#include <cstdint>
#include <map>
#include <tuple>
#include <vector>

#include "bench.h"
#include "case_data.h"
#include "ethernet.h"

// Channel, epoch count and arming number identify a record and a ring epoch
using EpochKey = std::tuple<int, uint32_t, int>;

class RecordChecker {
public:
    explicit RecordChecker(Bench& bench) : bench_(bench) {}

    // Expect the records of one corr run
    // Records up to required_limit must arrive, later ones up to optional_limit are checked if they do, and
    // records past it are either left unchecked or must be invalid.
    void expect(int run, const CaseData& data, uint64_t required_limit, uint64_t optional_limit,
                bool later_invalid, int restart_count, bool after_restart = false);
    void set_restart_count(int run, int restart_count);
    void on_datagram(const Bytes& payload, Femtoseconds preamble);
    void finish();

    Femtoseconds latency_limit = 500 * MICROSECOND;
    uint64_t received() const { return received_; }
    uint64_t valid_in_run(int run) const;

private:
    struct Expected {
        Record record;
        bool seen = false;
    };
    struct RunExpectation {
        bool active = false;
        std::map<EpochKey, Expected> records;
        uint64_t required_limit = 0;
        uint64_t optional_limit = 0;
        bool later_invalid = false;
        bool after_restart = false;
        uint64_t received = 0;
        uint64_t matched = 0;
        uint64_t matched_valid = 0;
        uint64_t unchecked = 0;
    };

    void check_latency(const Record& record, int run, Femtoseconds preamble);

    Bench& bench_;
    std::vector<RunExpectation> runs_;
    uint64_t received_ = 0;
    bool have_sequence_ = false;
    uint16_t last_sequence_ = 0;
    Femtoseconds worst_latency_ = 0;
    uint64_t latency_checked_ = 0;
};

class RingChecker {
public:
    explicit RingChecker(Bench& bench) : bench_(bench) {}

    void expect(const CaseData& data);

    // Compare the positions that did not change between two snapshots taken some microseconds apart
    void snapshot();
    void compare(const char* when);
    void finish();

    bool enabled() const { return !expected_.empty(); }

private:
    struct Expected {
        RingWords words;
        bool seen = false;
        bool good = true;
    };

    uint64_t word(const std::vector<uint64_t>& image, int channel, int position, int index) const;

    Bench& bench_;
    std::map<EpochKey, Expected> expected_;
    std::map<std::pair<int, int>, uint32_t> last_epoch_;
    std::vector<uint64_t> first_;
    uint64_t scans_ = 0;
    bool reported_missing_model_ = false;
};
