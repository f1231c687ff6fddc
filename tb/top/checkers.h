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

inline EpochKey key_of_record(const Record& record) {
    return EpochKey{record_channel(record), record_epoch(record), record_arming(record)};
}

class RecordChecker {
public:
    explicit RecordChecker(Bench& bench) : bench_(bench) {}

    // Expect the records of one corr run
    // Records up to required_limit must arrive, later ones up to optional_limit are checked if they do, and
    // records past it are either left unchecked or must be invalid.
    void expect(int run, const CaseData& data, uint64_t required_limit, uint64_t optional_limit,
                bool later_invalid, int restart_count, bool after_restart = false);
    void set_restart_count(int run, int restart_count);

    // Expected records of a run that never arrived, and leave one out of the final count
    std::vector<Record> unseen(int run) const;
    void excuse(int run, const EpochKey& key);

    // The record arrived and matched its expectation bit for bit
    bool exact(int run, const EpochKey& key) const;
    void on_datagram(const Bytes& payload, Femtoseconds preamble);
    void finish();

    Femtoseconds latency_limit = 500 * MICROSECOND;

    // Highest drop count that a datagram header may carry, which never steps back
    uint16_t drops_allowed = 0;
    uint64_t received() const { return received_; }
    uint64_t valid_in_run(int run) const;

private:
    struct Expected {
        Record record;
        bool seen = false;
        bool exact = false;
        bool excused = false;
        std::vector<RecordCheck> checks;
    };
    struct Mean {
        RecordCheck check;
        double sum = 0.0;
        int count = 0;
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
        std::map<std::string, Mean> means;
        uint64_t checks = 0;
        uint64_t checks_applied = 0;
    };

    void check_latency(const Record& record, int run, Femtoseconds preamble);
    void apply_checks(RunExpectation& expectation, Expected& entry, const Record& record);

    Bench& bench_;
    std::vector<RunExpectation> runs_;
    uint64_t received_ = 0;
    bool have_sequence_ = false;
    uint16_t last_sequence_ = 0;
    uint16_t last_drops_ = 0;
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
