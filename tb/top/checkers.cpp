// Record and ring checkers
#include "checkers.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <cstdio>
#include <string>

#include "Vaniseed_core.h"
#include "checks.h"
#include "signals.h"

namespace {

constexpr uint16_t MEASUREMENT_MAGIC = 0x4D53;

struct Field {
    const char* name;
    int first;
    int last;
};

const Field RECORD_FIELDS[] = {
    {"version", 0, 0},        {"channel", 1, 1},    {"flags", 2, 3},     {"epoch/set/arming", 4, 7},
    {"timestamp", 8, 13},     {"restart count", 14, 15}, {"frequency", 16, 19}, {"phase", 20, 21},
    {"peak tap", 22, 22},     {"segment", 23, 23},  {"code ratio", 24, 25}, {"peak bin", 26, 27},
    {"peak power", 28, 31},   {"C/N0", 32, 33},     {"phase residual", 34, 35},
};

std::string differences(const Record& got, const Record& expected) {
    std::string text;
    for (const Field& field : RECORD_FIELDS) {
        bool same = true;
        for (int index = field.first; index <= field.last; index++)
            same = same && got[index] == expected[index];
        if (same)
            continue;
        char part[96];
        uint64_t got_value = 0, expected_value = 0;
        for (int index = field.first; index <= field.last; index++) {
            got_value = got_value << 8 | got[index];
            expected_value = expected_value << 8 | expected[index];
        }
        std::snprintf(part, sizeof part, "%s%s %llx (expected %llx)", text.empty() ? "" : ", ", field.name,
                      static_cast<unsigned long long>(got_value), static_cast<unsigned long long>(expected_value));
        text += part;
        if (field.first == 2)
            text += " [" + flag_names(record_flags(got) ^ record_flags(expected)) + "]";
    }
    return text;
}

// Fields of an incomplete window that do not depend on ring epochs left over from an earlier run
// The record after a restart never continues a stored one, so its slip and continuity flags and its zero
// phase residual are kept.
Record identity(const Record& record) {
    Record masked{};
    for (int index : {0, 1, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 23, 34, 35})
        masked[index] = record[index];
    masked[2] = record[2] & 0x03;
    masked[3] = record[3] & 0x0B;
    return masked;
}

EpochKey key_of(const Record& record) {
    return EpochKey{record_channel(record), record_epoch(record), record_arming(record)};
}

}  // namespace

// Records
void RecordChecker::expect(int run, const CaseData& data, uint64_t required_limit, uint64_t optional_limit,
                           bool later_invalid, int restart_count, bool after_restart) {
    if (static_cast<int>(runs_.size()) <= run)
        runs_.resize(run + 1);
    RunExpectation& expectation = runs_[run];
    expectation.active = true;
    expectation.required_limit = required_limit;
    expectation.optional_limit = optional_limit;
    expectation.later_invalid = later_invalid;
    expectation.after_restart = after_restart;
    expectation.records.clear();
    for (const Record& record : data.records) {
        if (bench_.sample_index(record_timestamp(record)) > optional_limit)
            continue;
        Expected entry;
        entry.record = record;
        entry.record[14] = static_cast<uint8_t>(restart_count >> 8);
        entry.record[15] = static_cast<uint8_t>(restart_count);
        if (!expectation.records.emplace(key_of(record), entry).second)
            tally.fail("records.txt holds channel %d epoch %u twice", record_channel(record), record_epoch(record));
    }

    // Attach each record property to its record, and collect the group means
    expectation.means.clear();
    expectation.checks = 0;
    expectation.checks_applied = 0;
    for (const RecordCheck& check : data.checks) {
        if (check.kind == RecordCheck::MEAN) {
            expectation.means[check.label].check = check;
            continue;
        }
        auto found = expectation.records.find(EpochKey{check.channel, check.epoch, check.arming});
        if (found == expectation.records.end()) {
            bool listed = false;
            for (const Record& record : data.records)
                listed = listed || key_of(record) == EpochKey{check.channel, check.epoch, check.arming};
            if (!listed)
                tally.fail("checks.txt line %d names channel %d epoch %u arming %d, which records.txt does not hold",
                           check.line, check.channel, check.epoch, check.arming);
            continue;
        }
        found->second.checks.push_back(check);
        expectation.checks++;
    }
}

std::vector<Record> RecordChecker::unseen(int run) const {
    std::vector<Record> list;
    if (run >= static_cast<int>(runs_.size()))
        return list;
    for (const auto& [key, entry] : runs_[run].records)
        if (!entry.seen && !entry.excused)
            list.push_back(entry.record);
    return list;
}

void RecordChecker::excuse(int run, const EpochKey& key) {
    if (run >= static_cast<int>(runs_.size()))
        return;
    auto found = runs_[run].records.find(key);
    if (found == runs_[run].records.end())
        return;

    // A record that never left has no properties to check, and its group means count one record less
    Expected& entry = found->second;
    entry.excused = true;
    for (const RecordCheck& check : entry.checks) {
        auto mean = runs_[run].means.find(check.label);
        if (check.kind == RecordCheck::CN0 && mean != runs_[run].means.end())
            mean->second.check.count--;
    }
    runs_[run].checks -= entry.checks.size();
    entry.checks.clear();
}

bool RecordChecker::exact(int run, const EpochKey& key) const {
    if (run >= static_cast<int>(runs_.size()))
        return false;
    auto found = runs_[run].records.find(key);
    return found != runs_[run].records.end() && found->second.exact;
}

// Properties that the definition asks of a received record
void RecordChecker::apply_checks(RunExpectation& expectation, Expected& entry, const Record& record) {
    int channel = record_channel(record);
    uint32_t epoch = record_epoch(record);
    for (const RecordCheck& check : entry.checks) {
        expectation.checks_applied++;
        switch (check.kind) {
        case RecordCheck::FLAGS: {
            int flags = record_flags(record);
            tally.check((flags & check.mask) == check.value,
                        "check %s: record channel %d epoch %u flags %04x (%s), under mask %04x %04x, expected %04x",
                        check.label.c_str(), channel, epoch, flags, flag_names(flags).c_str(), check.mask,
                        flags & check.mask, check.value);
            break;
        }
        case RecordCheck::CN0: {
            int cn0 = record_cn0(record);
            tally.check(std::abs(cn0 - check.value) <= check.tolerance,
                        "check %s: record channel %d epoch %u C/N0 %.2f dB-Hz, effective %.2f, tolerance %.2f dB",
                        check.label.c_str(), channel, epoch, cn0 / 256.0, check.value / 256.0, check.tolerance / 256.0);
            auto mean = expectation.means.find(check.label);
            if (mean != expectation.means.end()) {
                mean->second.sum += (cn0 - check.value) / 256.0;
                mean->second.count++;
            }
            break;
        }
        case RecordCheck::TAP:
            tally.check(record_peak_tap(record) == check.value,
                        "check %s: record channel %d epoch %u peak tap %d, expected %d", check.label.c_str(), channel,
                        epoch, record_peak_tap(record), check.value);
            break;
        case RecordCheck::MEAN:
            break;
        }
    }
}

void RecordChecker::set_restart_count(int run, int restart_count) {
    if (run >= static_cast<int>(runs_.size()))
        return;
    for (auto& [key, entry] : runs_[run].records) {
        entry.record[14] = static_cast<uint8_t>(restart_count >> 8);
        entry.record[15] = static_cast<uint8_t>(restart_count);
    }
}

uint64_t RecordChecker::valid_in_run(int run) const {
    return run < static_cast<int>(runs_.size()) ? runs_[run].matched_valid : 0;
}

void RecordChecker::check_latency(const Record& record, int run, Femtoseconds preamble) {
    const SampleRun* samples = bench_.run(run);
    uint64_t timestamp = bench_.sample_index(record_timestamp(record));
    if (!samples || timestamp >= samples->write_time.size()) {
        tally.fail("latency of channel %d epoch %u: sample %llu was never written in run %d", record_channel(record),
                   record_epoch(record), static_cast<unsigned long long>(timestamp), run);
        return;
    }
    Femtoseconds latency = preamble - samples->write_time[timestamp];
    latency_checked_++;
    if (latency > worst_latency_)
        worst_latency_ = latency;
    if (latency > latency_limit || latency < 0)
        tally.fail("latency of channel %d epoch %u: %.1f us from its last epoch to the preamble (limit %.1f us)",
                   record_channel(record), record_epoch(record), to_us(latency), to_us(latency_limit));
    else
        tally.quiet_pass();
}

void RecordChecker::on_datagram(const Bytes& payload, Femtoseconds preamble) {
    received_++;
    if (payload.size() != 8 + RECORD_BYTES || get16(payload.data()) != MEASUREMENT_MAGIC) {
        tally.fail("measurement datagram of %zu bytes, magic %04x", payload.size(),
                   payload.size() >= 2 ? get16(payload.data()) : 0);
        return;
    }

    // Datagram header
    uint16_t sequence = get16(&payload[2]);
    if (have_sequence_ && sequence != static_cast<uint16_t>(last_sequence_ + 1))
        tally.fail("measurement frame sequence %u follows %u", sequence, last_sequence_);
    have_sequence_ = true;
    last_sequence_ = sequence;
    uint16_t drops = get16(&payload[4]);
    if (drops > drops_allowed || drops < last_drops_)
        tally.fail("measurement datagram reports %u dropped records (at most %u, %u before)", drops, drops_allowed,
                   last_drops_);
    last_drops_ = std::max(last_drops_, drops);
    if (get16(&payload[6]) != 0)
        tally.fail("measurement datagram bytes 6-7 are %04x", get16(&payload[6]));

    Record record;
    std::copy(payload.begin() + 8, payload.end(), record.begin());
    int run = bench_.sample_run();
    int channel = record_channel(record);
    uint32_t epoch = record_epoch(record);
    uint64_t timestamp = bench_.sample_index(record_timestamp(record));
    bool valid = record_flags(record) & 1;

    if (run < 0 || run >= static_cast<int>(runs_.size()) || !runs_[run].active) {
        tally.fail("record of channel %d epoch %u arrived in run %d, which expects none: %s", channel, epoch, run,
                   record_hex(record).c_str());
        return;
    }
    RunExpectation& expectation = runs_[run];
    expectation.received++;

    auto found = expectation.records.find(key_of(record));
    if (found == expectation.records.end()) {
        if (timestamp <= expectation.required_limit) {
            tally.fail("extra record channel %d epoch %u arming %d timestamp %llu: %s", channel, epoch,
                       record_arming(record), static_cast<unsigned long long>(timestamp), record_hex(record).c_str());
        } else if (expectation.later_invalid) {
            tally.check(!valid, "record channel %d epoch %u after the disturbance is %s", channel, epoch,
                        valid ? "valid" : "invalid");
        } else {
            expectation.unchecked++;
            tally.note("record channel %d epoch %u timestamp %llu is past the model's horizon, not checked", channel,
                       epoch, static_cast<unsigned long long>(timestamp));
        }
        return;
    }

    Expected& entry = found->second;
    if (entry.seen) {
        tally.fail("record channel %d epoch %u arrived twice", channel, epoch);
        return;
    }
    entry.seen = true;
    const SampleRun* samples = bench_.run(run);
    double latency = samples && timestamp < samples->write_time.size()
                         ? to_us(preamble - samples->write_time[timestamp]) : -1.0;
    // After a restart the RAM still holds the earlier run's epochs, which an incomplete window reads
    bool partial = expectation.after_restart && (record_flags(entry.record) & 2);
    if (partial && identity(record) == identity(entry.record)) {
        expectation.matched++;
        entry.exact = true;
        tally.pass("record channel %2d epoch %5u arming %d flags %04x: identity and window flags exact (incomplete "
                   "window over earlier ring contents), latency %.1f us", channel, epoch, record_arming(record),
                   record_flags(record), latency);
    } else if (partial) {
        tally.fail("record channel %d epoch %u arming %d: %s", channel, epoch, record_arming(record),
                   differences(identity(record), identity(entry.record)).c_str());
    } else if (record == entry.record) {
        expectation.matched++;
        expectation.matched_valid += valid;
        entry.exact = true;
        tally.pass("record channel %2d epoch %5u arming %d flags %04x: bit-exact, latency %.1f us", channel, epoch,
                   record_arming(record), record_flags(record), latency);
    } else {
        tally.fail("record channel %d epoch %u arming %d: %s", channel, epoch, record_arming(record),
                   differences(record, entry.record).c_str());
    }
    apply_checks(expectation, entry, record);
    check_latency(record, run, preamble);
}

void RecordChecker::finish() {
    for (size_t run = 0; run < runs_.size(); run++) {
        RunExpectation& expectation = runs_[run];
        if (!expectation.active)
            continue;
        uint64_t required = 0, missing = 0;
        for (auto& [key, entry] : expectation.records) {
            if (bench_.sample_index(record_timestamp(entry.record)) > expectation.required_limit)
                continue;
            required++;
            if (!entry.seen && !entry.checks.empty() && !entry.excused) {
                tally.fail("check %s: record channel %d epoch %u never arrived, %zu properties not checked",
                           entry.checks.front().label.c_str(), std::get<0>(key), std::get<1>(key), entry.checks.size());
            }
            if (entry.excused)
                continue;
            if (!entry.seen) {
                missing++;
                tally.fail("missing record channel %d epoch %u arming %d timestamp %llu", std::get<0>(key),
                           std::get<1>(key), std::get<2>(key),
                           static_cast<unsigned long long>(record_timestamp(entry.record)));
            }
        }
        tally.check(required > 0 || expectation.records.empty(), "run %zu: %llu records required", run,
                    static_cast<unsigned long long>(required));

        // Group means of the C/N0 properties
        for (auto& [label, mean] : expectation.means) {
            double value = mean.count > 0 ? mean.sum / mean.count : 0.0;
            tally.check(mean.count == mean.check.count && std::fabs(value) <= mean.check.tolerance / 256.0,
                        "check %s: mean C/N0 %+.2f dB from the effective figure over %d records (%d expected), "
                        "tolerance %.2f dB", label.c_str(), value, mean.count, mean.check.count,
                        mean.check.tolerance / 256.0);
        }
        if (expectation.checks > 0)
            tally.note("run %zu: %llu of %llu record properties checked", run,
                       static_cast<unsigned long long>(expectation.checks_applied),
                       static_cast<unsigned long long>(expectation.checks));
        tally.note("run %zu: %llu received, %llu matched (%llu of them valid), %llu missing, %llu past the horizon",
                   run, static_cast<unsigned long long>(expectation.received),
                   static_cast<unsigned long long>(expectation.matched),
                   static_cast<unsigned long long>(expectation.matched_valid), static_cast<unsigned long long>(missing),
                   static_cast<unsigned long long>(expectation.unchecked));
    }
    if (latency_checked_ > 0)
        tally.note("worst latency from last epoch to preamble: %.1f us over %llu records (limit %.1f us)",
                   to_us(worst_latency_), static_cast<unsigned long long>(latency_checked_), to_us(latency_limit));
}

// Rings
void RingChecker::expect(const CaseData& data) {
    for (const RingEntry& entry : data.ring) {
        int arming = static_cast<int>((entry.words[7] >> 9) & 0xF);
        uint32_t epoch = static_cast<uint32_t>(entry.words[7] >> 13);
        if (epoch != entry.epoch)
            tally.fail("ring.txt channel %d epoch %u carries epoch %u in its metadata", entry.channel, entry.epoch,
                       epoch);
        Expected expected;
        expected.words = entry.words;
        expected_[EpochKey{entry.channel, entry.epoch, arming}] = expected;
    }
}

uint64_t RingChecker::word(const std::vector<uint64_t>& image, int channel, int position, int index) const {
    int antenna = channel / 12;
    int slot = channel % 12;
    int linear = (slot % 2) * 640 + position * 8 + index;
    int ram = antenna * 18 + (slot / 2) * 3 + linear / 512;
    return image[ram * 512 + linear % 512];
}

void RingChecker::snapshot() {
    first_.resize(72 * 512);
    auto* root = bench_.top()->rootp;
    for (int ram = 0; ram < 72; ram++)
        for (int address = 0; address < 512; address++)
            first_[ram * 512 + address] = tb_ring_word(root, ram, address) & 0xFFFFFFFFFULL;
}

void RingChecker::compare(const char* when) {
    if (!TB_HAVE_RINGS) {
        if (!reported_missing_model_)
            tally.fail("ring check cannot run: the ring RAM model was not found in the design");
        reported_missing_model_ = true;
        return;
    }
    std::vector<uint64_t> second(72 * 512);
    auto* root = bench_.top()->rootp;
    for (int ram = 0; ram < 72; ram++)
        for (int address = 0; address < 512; address++)
            second[ram * 512 + address] = tb_ring_word(root, ram, address) & 0xFFFFFFFFFULL;

    scans_++;
    uint64_t stable = 0, fresh = 0, differ = 0, unknown = 0, moving = 0;
    for (int channel = 0; channel < 48; channel++) {
        for (int position = 0; position < 80; position++) {
            RingWords words;
            bool same = true;
            for (int index = 0; index < 8; index++) {
                words[index] = word(second, channel, position, index);
                same = same && words[index] == word(first_, channel, position, index);
            }
            if (!same) {
                moving++;
                continue;
            }
            stable++;
            uint32_t epoch = static_cast<uint32_t>(words[7] >> 13);
            int arming = static_cast<int>((words[7] >> 9) & 0xF);
            auto found = expected_.find(EpochKey{channel, epoch, arming});
            if (found == expected_.end()) {
                if (words[7] != 0)
                    unknown++;
                continue;
            }
            Expected& expected = found->second;
            bool good = words == expected.words && epoch % 80 == static_cast<uint32_t>(position);
            if (!good && expected.good) {
                differ++;
                std::string text;
                for (int index = 0; index < 8; index++) {
                    char part[40];
                    std::snprintf(part, sizeof part, " %09llx/%09llx",
                                  static_cast<unsigned long long>(words[index]),
                                  static_cast<unsigned long long>(expected.words[index]));
                    text += part;
                }
                tally.fail("ring channel %d epoch %u arming %d at position %d (got/expected):%s", channel, epoch,
                           arming, position, text.c_str());
                expected.good = false;
            }
            if (!expected.seen) {
                expected.seen = true;
                if (good) {
                    fresh++;
                    tally.quiet_pass();
                }
            }
        }
    }
    tally.note("ring scan %llu %s: %llu positions stable, %llu changing, %llu new epochs bit-exact, %llu differ, "
               "%llu not in the model",
               static_cast<unsigned long long>(scans_), when, static_cast<unsigned long long>(stable),
               static_cast<unsigned long long>(moving), static_cast<unsigned long long>(fresh),
               static_cast<unsigned long long>(differ), static_cast<unsigned long long>(unknown));
}

void RingChecker::finish() {
    if (expected_.empty())
        return;
    if (!TB_HAVE_RINGS) {
        compare("at the end");
        return;
    }
    uint64_t seen = 0, good = 0, unseen = 0;
    for (auto& [key, expected] : expected_) {
        if (expected.seen) {
            seen++;
            good += expected.good;
            continue;
        }
        if (unseen < 10)
            tally.note("ring channel %d epoch %u arming %d was never found in the RAM", std::get<0>(key),
                       std::get<1>(key), std::get<2>(key));
        unseen++;
    }
    tally.check(unseen == 0, "ring: %llu of %llu model epochs found, %llu bit-exact, %llu never found",
                static_cast<unsigned long long>(seen), static_cast<unsigned long long>(expected_.size()),
                static_cast<unsigned long long>(good), static_cast<unsigned long long>(unseen));
}
