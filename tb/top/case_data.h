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

using Record = std::array<uint8_t, 32>;
using RingWords = std::array<uint64_t, 8>;

struct RingEntry {
    int channel;
    uint32_t epoch;
    RingWords words;
};

struct CaseData {
    std::string directory;
    std::vector<uint16_t> samples;
    std::vector<HostLine> host;
    std::vector<Record> records;
    std::vector<RingEntry> ring;
    uint64_t end = 0;
    uint64_t record_limit = 0;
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
std::string record_hex(const Record& record);
