// Case files written by the model
#include "case_data.h"

#include <cstdio>
#include <fstream>
#include <regex>
#include <sstream>

namespace {

bool read_text(const std::string& path, std::string& text) {
    std::ifstream stream(path);
    if (!stream)
        return false;
    std::stringstream buffer;
    buffer << stream.rdbuf();
    text = buffer.str();
    return true;
}

bool json_number(const std::string& text, const std::string& key, uint64_t& value) {
    std::smatch match;
    std::regex pattern("\"" + key + "\"\\s*:\\s*([0-9]+)");
    if (!std::regex_search(text, match, pattern))
        return false;
    value = std::stoull(match[1]);
    return true;
}

int hex_digit(char character) {
    if (character >= '0' && character <= '9')
        return character - '0';
    if (character >= 'a' && character <= 'f')
        return character - 'a' + 10;
    if (character >= 'A' && character <= 'F')
        return character - 'A' + 10;
    return -1;
}

}  // namespace

std::string flag_names(int flags) {
    static const char* const NAMES[] = {"valid", "window incomplete", "sign missing", "history missing", "edge tap",
                                        "frequency zero denominator", "code zero denominator", "saturation", "slip",
                                        "continuity lost", "C/N0 range"};
    std::string text;
    for (int bit = 0; bit < 16; bit++) {
        if (!(flags >> bit & 1))
            continue;
        if (!text.empty())
            text += ", ";
        text += bit < 11 ? NAMES[bit] : "bit " + std::to_string(bit);
    }
    return text.empty() ? "none" : text;
}

std::string record_hex(const Record& record) {
    std::string text;
    char pair[3];
    for (uint8_t byte : record) {
        std::snprintf(pair, sizeof pair, "%02x", byte);
        text += pair;
    }
    return text;
}

bool CaseData::load(const std::string& path, std::string& error) {
    directory = path;
    std::string text;

    // Summary
    if (!read_text(path + "/case.json", text)) {
        error = "missing " + path + "/case.json";
        return false;
    }
    if (!json_number(text, "end", end) || !json_number(text, "record_timestamp_limit", record_limit)) {
        error = path + "/case.json has no end or record_timestamp_limit";
        return false;
    }

    if (!json_number(text, "sample_count_start", count_start))
        count_start = 0;

    // Last samples of the segments of every satellite slot
    std::regex ends_pattern("\"segment_ends\"\\s*:\\s*\\[([^\\]]*)\\]");
    for (auto match = std::sregex_iterator(text.begin(), text.end(), ends_pattern); match != std::sregex_iterator();
         ++match) {
        std::string list = (*match)[1];
        for (auto& character : list)
            if (character == ',')
                character = ' ';
        std::istringstream values(list);
        uint64_t value;
        while (values >> value)
            segment_ends.push_back(value);
    }

    // Samples, little-endian 16-bit words
    std::ifstream stream(path + "/samples.u16", std::ios::binary);
    if (!stream) {
        error = "missing " + path + "/samples.u16";
        return false;
    }
    std::vector<char> raw((std::istreambuf_iterator<char>(stream)), std::istreambuf_iterator<char>());
    if (raw.size() % 2) {
        error = path + "/samples.u16 has an odd length";
        return false;
    }
    samples.resize(raw.size() / 2);
    for (size_t index = 0; index < samples.size(); index++)
        samples[index] = static_cast<uint8_t>(raw[2 * index]) | static_cast<uint8_t>(raw[2 * index + 1]) << 8;

    // Host actions
    if (!read_text(path + "/host.txt", text)) {
        error = "missing " + path + "/host.txt";
        return false;
    }
    std::istringstream lines(text);
    std::string line;
    int number = 0;
    bool ended = false;
    while (std::getline(lines, line)) {
        number++;
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream fields(line);
        HostLine entry;
        std::string kind;
        entry.line = number;
        if (!(fields >> entry.sample >> kind)) {
            error = "host.txt line " + std::to_string(number) + " is not understood: " + line;
            return false;
        }
        if (kind == "end") {
            entry.kind = HostLine::END;
            ended = true;
        } else if (kind == "write" || kind == "expect") {
            entry.kind = kind == "write" ? HostLine::WRITE : HostLine::EXPECT;
            std::string address, data;
            if (!(fields >> address >> data)) {
                error = "host.txt line " + std::to_string(number) + " lacks an address or data: " + line;
                return false;
            }
            entry.address = static_cast<uint32_t>(std::stoul(address, nullptr, 16));
            entry.data = static_cast<uint32_t>(std::stoul(data, nullptr, 16));
        } else {
            error = "host.txt line " + std::to_string(number) + " has an unknown action: " + line;
            return false;
        }
        std::string rest;
        if (fields >> rest) {
            error = "host.txt line " + std::to_string(number) + " has extra fields: " + line;
            return false;
        }
        host.push_back(entry);
    }
    if (!ended) {
        error = "host.txt has no end line";
        return false;
    }

    // Expected records, two hex digits a byte
    if (!read_text(path + "/records.txt", text)) {
        error = "missing " + path + "/records.txt";
        return false;
    }
    std::istringstream record_lines(text);
    number = 0;
    while (std::getline(record_lines, line)) {
        number++;
        if (line.empty() || line[0] == '#')
            continue;
        Record record{};
        bool good = line.size() == 2 * RECORD_BYTES;
        for (int index = 0; good && index < RECORD_BYTES; index++) {
            int high = hex_digit(line[2 * index]);
            int low = hex_digit(line[2 * index + 1]);
            good = high >= 0 && low >= 0;
            record[index] = static_cast<uint8_t>(high << 4 | low);
        }
        if (!good) {
            error = "records.txt line " + std::to_string(number) + " is not " + std::to_string(2 * RECORD_BYTES) +
                    " hex digits (a record of format version " + std::to_string(RECORD_VERSION) + ")";
            return false;
        }
        if (record[0] != RECORD_VERSION) {
            error = "records.txt line " + std::to_string(number) + " is a record of format version " +
                    std::to_string(record[0]);
            return false;
        }
        records.push_back(record);
    }

    // Record properties of the definition
    if (!read_text(path + "/checks.txt", text)) {
        error = "missing " + path + "/checks.txt";
        return false;
    }
    std::istringstream check_lines(text);
    number = 0;
    while (std::getline(check_lines, line)) {
        number++;
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream fields(line);
        std::string kind;
        RecordCheck check;
        check.line = number;
        bool good = static_cast<bool>(fields >> kind);
        if (good && kind == "mean") {
            check.kind = RecordCheck::MEAN;
            good = static_cast<bool>(fields >> check.label >> check.count >> check.tolerance);
        } else if (good && (kind == "flags" || kind == "cn0" || kind == "tap")) {
            good = static_cast<bool>(fields >> check.channel >> check.epoch >> check.arming);
            if (kind == "flags") {
                std::string mask, value;
                check.kind = RecordCheck::FLAGS;
                good = good && fields >> mask >> value;
                if (good) {
                    check.mask = static_cast<int>(std::stoul(mask, nullptr, 16));
                    check.value = static_cast<int>(std::stoul(value, nullptr, 16));
                }
            } else if (kind == "cn0") {
                check.kind = RecordCheck::CN0;
                good = good && fields >> check.value >> check.tolerance;
            } else {
                check.kind = RecordCheck::TAP;
                good = good && fields >> check.value;
            }
            good = good && fields >> check.label;
        } else {
            good = false;
        }
        std::string rest;
        if (!good || fields >> rest) {
            error = "checks.txt line " + std::to_string(number) + " is not understood: " + line;
            return false;
        }
        checks.push_back(check);
    }

    // Ring words
    if (!read_text(path + "/ring.txt", text)) {
        error = "missing " + path + "/ring.txt";
        return false;
    }
    std::istringstream ring_lines(text);
    number = 0;
    while (std::getline(ring_lines, line)) {
        number++;
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream fields(line);
        RingEntry entry{};
        if (!(fields >> entry.channel >> entry.epoch)) {
            error = "ring.txt line " + std::to_string(number) + " is not understood";
            return false;
        }
        for (auto& word : entry.words) {
            std::string hex;
            if (!(fields >> hex)) {
                error = "ring.txt line " + std::to_string(number) + " has fewer than 8 words";
                return false;
            }
            word = std::stoull(hex, nullptr, 16);
        }
        ring.push_back(entry);
    }
    return true;
}
