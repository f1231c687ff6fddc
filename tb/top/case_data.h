// Case files written by the model
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

struct HostLine {
    enum Kind { WRITE, EXPECT, END };
    uint64_t sample = 0;
    Kind kind = END;
    uint32_t address = 0;
    uint32_t data = 0;
    int line = 0;
};

// Measurement record, format version 2
constexpr int RECORD_BYTES = 36;
constexpr int RECORD_VERSION = 2;
using Record = std::array<uint8_t, RECORD_BYTES>;
using RingWords = std::array<uint64_t, 8>;

struct RingEntry {
    int channel;
    uint32_t epoch;
    RingWords words;
};

// Property of one record, or of a group of them, that the case definition asks for
// A C/N0 property holds the record's effective figure and its tolerance, a mean the tolerance of the mean
// difference over the records of its label, all in units of 2^-8 dB.
struct RecordCheck {
    enum Kind { FLAGS, CN0, TAP, MEAN };
    Kind kind = FLAGS;
    int channel = 0;
    uint32_t epoch = 0;
    int arming = 0;
    int mask = 0;
    int value = 0;
    int tolerance = 0;
    int count = 0;
    std::string label;
    int line = 0;
};

struct CaseData {
    std::string directory;
    std::vector<uint16_t> samples;
    std::vector<HostLine> host;
    std::vector<Record> records;
    std::vector<RingEntry> ring;
    std::vector<RecordCheck> checks;
    uint64_t end = 0;
    uint64_t record_limit = 0;
    uint64_t count_start = 0;
    std::vector<uint64_t> segment_ends;

    bool load(const std::string& path, std::string& error);
};

// Record fields
inline int record_channel(const Record& record) { return record[1]; }
inline uint32_t record_word(const Record& record, int offset) {
    return static_cast<uint32_t>(record[offset]) << 24 | record[offset + 1] << 16 | record[offset + 2] << 8 |
           record[offset + 3];
}
inline uint32_t record_epoch(const Record& record) { return record_word(record, 4) >> 9; }
inline int record_arming(const Record& record) { return (record_word(record, 4) >> 1) & 0xF; }
inline int record_flags(const Record& record) { return record[2] << 8 | record[3]; }
inline uint64_t record_timestamp(const Record& record) {
    uint64_t value = 0;
    for (int index = 8; index < 14; index++)
        value = value << 8 | record[index];
    return value;
}
inline int record_restart_count(const Record& record) { return record[14] << 8 | record[15]; }
inline int record_peak_tap(const Record& record) { return record[22]; }
inline int record_cn0(const Record& record) { return record[32] << 8 | record[33]; }
inline int record_residual(const Record& record) { return static_cast<int16_t>(record[34] << 8 | record[35]); }

// Flag bits
constexpr int FLAG_VALID = 1 << 0;
constexpr int FLAG_WINDOW_INCOMPLETE = 1 << 1;
constexpr int FLAG_EDGE_TAP = 1 << 4;
constexpr int FLAG_SLIP = 1 << 8;
constexpr int FLAG_CONTINUITY_LOST = 1 << 9;
constexpr int FLAG_CN0_RANGE = 1 << 10;
std::string flag_names(int flags);
std::string record_hex(const Record& record);
