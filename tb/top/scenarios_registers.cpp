// Corr register rules and slot commits
#include <cstdarg>
#include <cstdio>
#include <string>
#include <utility>
#include <vector>

#include "checks.h"
#include "harness.h"

namespace {

constexpr uint32_t SAMPLE_COUNT_HIGH = 0x10008;
constexpr uint32_t EPOCH_COUNT_START = 0x1000C;
constexpr uint32_t STATS_INTERVAL = 0x10020;
constexpr uint32_t STATS_INTERVAL_RESET = 0x00F9C180;
constexpr uint32_t STATS_BASE = 0x10100;
constexpr int STATS_WORDS = 12;
constexpr uint32_t PPS_IN_STATUS = 0x10040;
constexpr uint32_t PPS_IN_COUNT_LOW = 0x10044;
constexpr uint32_t PPS_IN_COUNT_HIGH = 0x10048;
constexpr uint32_t PPS_OUT_NEXT_LOW = 0x10064;
constexpr uint32_t PPS_OUT_NEXT_HIGH = 0x10068;

constexpr uint32_t ACK_EPOCH = 0x08;
constexpr uint32_t PRN_SPACING = 0x10;
constexpr uint32_t FREQUENCY = 0x14;
constexpr uint32_t CODE_RATE = 0x1C;
constexpr uint32_t BIT_SIGNS = 0x20;
constexpr uint32_t CODE_PHASE = 0x30;
constexpr uint32_t BIT_INDEX = 0x38;
constexpr int SLOTS = 12;
constexpr int SLOT_WORDS = 16;
constexpr int SHADOW_WORDS = 11;

constexpr uint32_t COMMIT_ARMING = 1;
constexpr uint32_t COMMIT_UPDATE = 2;
constexpr uint32_t CANCEL = 3;
constexpr uint32_t DISARM = 4;

constexpr int RESULT_APPLIED = 1;
constexpr int RESULT_LATE = 2;
constexpr int RESULT_NOT_RUNNING = 3;
constexpr int RESULT_CANCELLED = 4;
constexpr int RESULT_RESET = 5;

constexpr uint32_t NOMINAL_RATE = 0x10000000;
constexpr uint32_t LOWEST_RATE = 268422034;
constexpr uint32_t HIGHEST_RATE = 268448878;
constexpr uint32_t LAST_EPOCH_COUNT = 5242879;
constexpr uint64_t EPOCHS_PER_WRAP = 5242880;
// Less than 2^47 ahead of every sample count of a run, so an arming for it stays pending
constexpr uint64_t FAR_LOAD = 0x7FFF00000000ull;
constexpr uint64_t EPOCH_SAMPLES = 16368;

const std::vector<uint32_t> SLOT_RESET = {0, 0x14, 0, 0, 0x401, 0, 0, NOMINAL_RATE, 0, 0, 0, 0, 0, 0, 0, 0};
const std::vector<uint32_t> SHADOW_RESET = {0x401, 0, 0, NOMINAL_RATE, 0, 0, 0, 0, 0, 0, 0};
const std::vector<uint32_t> SHADOW_MASK = {0x0F3F, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFF, 0xFFFF,
                                           0xFFFFFFFF, 0xFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0x1F};

uint32_t set_status(bool armed, bool pending, int result, int set_number, int arming) {
    return (armed ? 1u : 0u) | (pending ? 2u : 0u) | static_cast<uint32_t>(result) << 2 |
           static_cast<uint32_t>(set_number) << 8 | static_cast<uint32_t>(arming) << 12;
}

uint32_t start_word(uint32_t epoch, uint32_t segment_bits) { return segment_bits << 23 | epoch; }

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
    char text[512];
    va_list arguments;
    va_start(arguments, pattern);
    std::vsnprintf(text, sizeof text, pattern, arguments);
    va_end(arguments);
    return text;
}

std::string words_text(const std::vector<uint32_t>& words) {
    std::string text;
    for (size_t index = 0; index < words.size() && index < 17; index++)
        text += format("%s%08x", index ? " " : "", words[index]);
    return text.empty() ? "none" : text;
}

// Checks whose expectations come from the interface specification
// With the expectations spoiled, every one of them must fail.
struct Rules {
    Harness& harness;
    bool spoiled = false;
    int checks = 0;
    int failures = 0;

    int status_of(int status) const {
        return !spoiled ? status : status == STATUS_OK ? STATUS_REFUSED : STATUS_OK;
    }

    std::vector<uint32_t> words_of(std::vector<uint32_t> words) const {
        if (spoiled && !words.empty())
            words[0] ^= 1;
        return words;
    }

    bool verdict(bool good, const std::string& text) {
        checks++;
        failures += !good;
        return tally.check(good, "%s", text.c_str());
    }

    // Check a premise of the case, which the spoiled run expects to be false
    bool premise(bool good, const std::string& text) { return verdict(good != spoiled, text); }

    // Write a burst and check its status and the length of the response
    bool write(uint32_t address, const std::vector<uint32_t>& words, int status, const std::string& what) {
        int expected = status_of(status);
        Response response = harness.client.write(address, words);
        bool good = response.received && response.status == expected && response.payload.size() == 16;
        return verdict(good, format("write %s (%05x) = %s: %s, %zu bytes (expected %s)", what.c_str(), address,
                                    words_text(words).c_str(), status_name(response.status), response.payload.size(),
                                    status_name(expected)));
    }

    bool write(uint32_t address, uint32_t word, int status, const std::string& what) {
        return write(address, std::vector<uint32_t>{word}, status, what);
    }

    // Read a burst and check its status and the words before any failing one
    bool read(uint32_t address, int count, int status, const std::vector<uint32_t>& words, const std::string& what) {
        int expected = status_of(status);
        std::vector<uint32_t> wanted = words_of(words);
        Response response = harness.client.read(address, count);
        bool good = response.received && response.status == expected && response.words == wanted &&
                    response.payload.size() == 16 + 4 * wanted.size();
        return verdict(good, format("read %s (%05x, %d words): %s, %s (expected %s, %s)", what.c_str(), address, count,
                                    status_name(response.status), words_text(response.words).c_str(),
                                    status_name(expected), words_text(wanted).c_str()));
    }

    bool value(uint32_t address, uint32_t word, const std::string& what) {
        return read(address, 1, STATUS_OK, {word}, what);
    }

    bool command(int slot, uint32_t code, int status, const std::string& what) {
        return write(slot_register(slot, COMMAND), code, status, format("COMMAND of slot %d, %s", slot, what.c_str()));
    }

    bool slot_status(int slot, uint32_t word, const std::string& when) {
        return value(slot_register(slot, SET_STATUS), word, format("SET_STATUS of slot %d %s", slot, when.c_str()));
    }

    bool load_count(int slot, uint64_t load) {
        return write(slot_register(slot, LOAD_COUNT_LOW), {static_cast<uint32_t>(load), static_cast<uint32_t>(load >> 32)},
                     STATUS_OK, format("LOAD_COUNT of slot %d", slot));
    }

    // Every corr register of the register map at its reset value, before the first statistics interval ends
    void reset_values(const std::string& when) {
        tally.note("reading every corr register %s", when.c_str());
        value(CORR_STATUS, 1, "CORR_STATUS " + when);
        value(SAMPLE_COUNT_HIGH, 0, "SAMPLE_COUNT_HIGH " + when);
        value(EPOCH_COUNT_START, 0, "EPOCH_COUNT_START " + when);
        read(BLANK_CONTROL, 4, STATUS_OK, {0x1800, 0x1800, 0x1800, 0x1800}, "BLANK_CONTROL of antennas 0 to 3 " + when);
        value(STATS_INTERVAL, STATS_INTERVAL_RESET, "STATS_INTERVAL " + when);
        for (int antenna = 0; antenna < 4; antenna++)
            read(STATS_BASE + 0x40 * antenna, STATS_WORDS, STATUS_OK, std::vector<uint32_t>(STATS_WORDS, 0),
                 format("statistics block of antenna %d %s", antenna, when.c_str()));
        for (int slot = 0; slot < SLOTS; slot++)
            read(slot_register(slot, 0), SLOT_WORDS, STATUS_OK, SLOT_RESET, format("slot %d %s", slot, when.c_str()));
    }

    void summary() {
        if (!spoiled) {
            tally.note("%d register rule checks, %d failed", checks, failures);
            return;
        }
        if (failures == checks)
            tally.fail("spoiled run: all %d register rule checks failed", checks);
        else
            tally.fail("spoiled run: %d of %d register rule checks passed with a spoiled expectation", checks - failures,
                       checks);
    }
};

}  // namespace

bool register_injection(const std::string& what) { return what == "register_rules" || what == "commit_rules"; }

namespace {

bool spoiled_run(Harness& harness) {
    bool spoiled = register_injection(harness.options.inject);
    if (spoiled)
        tally.note("injecting a bad input: every register rule expects another status or its first word with bit 0 "
                   "flipped, and every premise of the case is expected false");
    return spoiled;
}

// ---------------------------------------------------------------------------------------------------------
// Access rules of the corr registers
// ---------------------------------------------------------------------------------------------------------

int corr_register_rules(Harness& harness) {
    Bench& bench = harness.bench;
    bench.set_samples(0, nullptr);
    Rules rules{harness, spoiled_run(harness)};
    if (!harness.start() || !harness.wait_corr_running(0))
        return 1;

    // Reset values
    rules.reset_values("after the corr reset");

    // Sample count and the latched high half
    uint64_t sent = bench.sample_count();
    Response response = harness.client.read(CORR_STATUS, 3);
    uint64_t answered = bench.sample_count();
    uint64_t shift = rules.spoiled ? 100000 : 0;
    bool good = response.received && response.status == STATUS_OK && response.words.size() == 3 &&
                response.words[0] == 1 && response.words[1] >= sent + shift && response.words[1] <= answered + shift &&
                response.words[2] == 0;
    rules.verdict(good, format("read CORR_STATUS, SAMPLE_COUNT_LOW and SAMPLE_COUNT_HIGH at samples %llu to %llu: %s, "
                               "%s (expected 00000001, a count in that range, 00000000)",
                               static_cast<unsigned long long>(sent + shift),
                               static_cast<unsigned long long>(answered + shift), status_name(response.status),
                               words_text(response.words).c_str()));
    rules.value(SAMPLE_COUNT_HIGH, 0, "SAMPLE_COUNT_HIGH alone, after the read of SAMPLE_COUNT_LOW");

    // Refuse writes to read-only registers
    const std::vector<std::pair<uint32_t, const char*>> read_only = {
        {CORR_STATUS, "CORR_STATUS"},           {SAMPLE_COUNT_LOW, "SAMPLE_COUNT_LOW"},
        {SAMPLE_COUNT_HIGH, "SAMPLE_COUNT_HIGH"}, {PPS_IN_STATUS, "PPS_IN_STATUS"},
        {PPS_IN_COUNT_LOW, "PPS_IN_COUNT_LOW"},   {PPS_IN_COUNT_HIGH, "PPS_IN_COUNT_HIGH"},
        {PPS_OUT_NEXT_LOW, "PPS_OUT_NEXT_LOW"},   {PPS_OUT_NEXT_HIGH, "PPS_OUT_NEXT_HIGH"}};
    for (const auto& [address, name] : read_only)
        rules.write(address, 0xFFFFFFFF, STATUS_REFUSED, std::string(name) + " (read-only)");
    rules.value(CORR_STATUS, 1, "CORR_STATUS after the refused write");
    rules.value(PPS_IN_STATUS, 0, "PPS_IN_STATUS after the refused write");
    rules.value(PPS_IN_COUNT_LOW, 0, "PPS_IN_COUNT_LOW after the refused write");
    rules.value(PPS_IN_COUNT_HIGH, 0, "PPS_IN_COUNT_HIGH after the refused write");
    rules.write(SAMPLE_COUNT_HIGH, {0x12345678, 0x00000100}, STATUS_REFUSED,
                "SAMPLE_COUNT_HIGH and EPOCH_COUNT_START in one burst");
    rules.value(EPOCH_COUNT_START, 0, "EPOCH_COUNT_START after the burst refused at its first word");

    const std::vector<std::pair<uint32_t, const char*>> slot_status = {
        {SET_STATUS, "SET_STATUS"}, {ACK_EPOCH, "ACK_EPOCH"}, {ACK_SEGMENT, "ACK_SEGMENT"}, {EPOCH_COUNT, "EPOCH_COUNT"}};
    for (int slot : {0, 11})
        for (const auto& [offset, name] : slot_status)
            rules.write(slot_register(slot, offset), 0x00000003, STATUS_REFUSED,
                        format("%s of slot %d (read-only)", name, slot));
    for (int slot : {0, 11})
        rules.read(slot_register(slot, 0), SLOT_WORDS, STATUS_OK, SLOT_RESET,
                   format("slot %d after the refused writes", slot));

    // Refuse writes to the statistics blocks
    for (int word = 0; word < STATS_WORDS; word++)
        rules.write(STATS_BASE + 0x80 + 4 * word, 0x00000007, STATUS_REFUSED,
                    format("statistics word %d of antenna 2 (read-only)", word));
    for (int antenna : {0, 1, 3}) {
        rules.write(STATS_BASE + 0x40 * antenna, 0x00000001, STATUS_REFUSED,
                    format("STATS_NUMBER of antenna %d (read-only)", antenna));
        rules.write(STATS_BASE + 0x40 * antenna + 0x2C, 0x00000001, STATUS_REFUSED,
                    format("STATS_NUMBER_END of antenna %d (read-only)", antenna));
    }
    rules.write(STATS_BASE + 0x40, std::vector<uint32_t>(STATS_WORDS, 0x00000005), STATUS_REFUSED,
                "the whole statistics block of antenna 1 in one burst");
    for (int antenna = 0; antenna < 4; antenna++)
        rules.read(STATS_BASE + 0x40 * antenna, STATS_WORDS, STATUS_OK, std::vector<uint32_t>(STATS_WORDS, 0),
                   format("statistics block of antenna %d after the refused writes", antenna));

    // Start counts of every arming
    rules.write(EPOCH_COUNT_START, start_word(LAST_EPOCH_COUNT, 0), STATUS_OK, "EPOCH_COUNT_START, E0 5242879");
    rules.value(EPOCH_COUNT_START, start_word(LAST_EPOCH_COUNT, 0), "EPOCH_COUNT_START");
    rules.write(EPOCH_COUNT_START, start_word(LAST_EPOCH_COUNT + 1, 0), STATUS_REFUSED, "EPOCH_COUNT_START, E0 5242880");
    rules.value(EPOCH_COUNT_START, start_word(LAST_EPOCH_COUNT, 0), "EPOCH_COUNT_START after the refused write");
    rules.write(EPOCH_COUNT_START, 0xFFFFFFFF, STATUS_REFUSED, "EPOCH_COUNT_START, every bit set");
    rules.value(EPOCH_COUNT_START, start_word(LAST_EPOCH_COUNT, 0), "EPOCH_COUNT_START after the refused write");
    rules.write(EPOCH_COUNT_START, start_word(0, 0x1FF), STATUS_OK, "EPOCH_COUNT_START, K0 bits 1ff");
    rules.value(EPOCH_COUNT_START, start_word(0, 0x1FF), "EPOCH_COUNT_START");
    rules.write(EPOCH_COUNT_START, 0, STATUS_OK, "EPOCH_COUNT_START");
    rules.value(EPOCH_COUNT_START, 0, "EPOCH_COUNT_START");

    // Keep only the defined bits of the control registers
    rules.write(BLANK_CONTROL + 12, 0xFFFFE0FC, STATUS_OK, "BLANK_CONTROL of antenna 3, undefined bits only");
    rules.value(BLANK_CONTROL + 12, 0, "BLANK_CONTROL of antenna 3");
    rules.write(BLANK_CONTROL + 12, 0xFFFFFFFF, STATUS_OK, "BLANK_CONTROL of antenna 3");
    rules.value(BLANK_CONTROL + 12, 0x00001F03, "BLANK_CONTROL of antenna 3");
    rules.write(BLANK_CONTROL + 12, 0x00001800, STATUS_OK, "BLANK_CONTROL of antenna 3");
    rules.write(STATS_INTERVAL, 0xFF0003FF, STATUS_REFUSED, "STATS_INTERVAL, bits 23:0 1023");
    rules.write(STATS_INTERVAL, 0xFF000400, STATUS_OK, "STATS_INTERVAL, bits 23:0 1024");
    rules.value(STATS_INTERVAL, 0x00000400, "STATS_INTERVAL");
    rules.write(STATS_INTERVAL, STATS_INTERVAL_RESET, STATUS_OK, "STATS_INTERVAL");

    // Keep only the defined bits of the shadow registers
    rules.write(slot_register(5, PRN_SPACING), std::vector<uint32_t>(SHADOW_WORDS, 0xFFFFFFFF), STATUS_OK,
                "every shadow register of slot 5");
    rules.read(slot_register(5, PRN_SPACING), SHADOW_WORDS, STATUS_OK, SHADOW_MASK, "shadow registers of slot 5");
    rules.write(slot_register(5, PRN_SPACING), std::vector<uint32_t>(SHADOW_WORDS, 0), STATUS_OK,
                "every shadow register of slot 5");
    rules.read(slot_register(5, PRN_SPACING), SHADOW_WORDS, STATUS_OK, std::vector<uint32_t>(SHADOW_WORDS, 0),
               "shadow registers of slot 5");
    rules.write(slot_register(5, PRN_SPACING), SHADOW_RESET, STATUS_OK, "every shadow register of slot 5");
    rules.read(slot_register(5, 0), SLOT_WORDS, STATUS_OK, SLOT_RESET, "slot 5");

    // Answer bad address wherever the map lists no register
    const std::vector<uint32_t> gaps = {0x10024, 0x1003C, 0x1006C, 0x100FC, 0x10130, 0x1013C, 0x101F0,
                                        0x10200, 0x10FFC, 0x11300, 0x113FC, 0x11400, 0x1FFFC};
    const std::vector<uint32_t> unaligned = {0x10002, 0x1000D, 0x10022, 0x10101, 0x11006, 0x11011};
    for (const std::vector<uint32_t>* list : {&gaps, &unaligned}) {
        for (uint32_t address : *list) {
            rules.read(address, 1, STATUS_BAD_ADDRESS, {}, "unlisted address");
            rules.write(address, 0x00000400, STATUS_BAD_ADDRESS, "unlisted address");
        }
    }
    rules.value(EPOCH_COUNT_START, 0, "EPOCH_COUNT_START after the writes to unlisted addresses");
    rules.value(STATS_INTERVAL, STATS_INTERVAL_RESET, "STATS_INTERVAL after the writes to unlisted addresses");
    rules.value(slot_register(0, PRN_SPACING), 0x401, "PRN_SPACING of slot 0 after the writes to unlisted addresses");

    // Stop bursts that run into a gap or a read-only register
    rules.read(STATS_INTERVAL, 2, STATUS_BAD_ADDRESS, {STATS_INTERVAL_RESET}, "STATS_INTERVAL and the gap after it");
    rules.write(STATS_INTERVAL, {2048, 0x00000400}, STATUS_BAD_ADDRESS, "STATS_INTERVAL and the gap after it");
    rules.value(STATS_INTERVAL, 2048, "STATS_INTERVAL, written by the burst before its failing word");
    rules.write(STATS_INTERVAL, STATS_INTERVAL_RESET, STATUS_OK, "STATS_INTERVAL");
    rules.read(STATS_BASE + 0xC0, STATS_WORDS + 1, STATUS_BAD_ADDRESS, std::vector<uint32_t>(STATS_WORDS, 0),
               "statistics block of antenna 3 and the gap after it");
    rules.read(slot_register(11, 0), SLOT_WORDS + 1, STATUS_BAD_ADDRESS, SLOT_RESET, "slot 11 and the gap after it");
    rules.write(slot_register(0, BIT_INDEX), {5, 7}, STATUS_REFUSED, "BIT_INDEX and EPOCH_COUNT of slot 0");
    rules.value(slot_register(0, BIT_INDEX), 5, "BIT_INDEX of slot 0, written by the burst before its failing word");
    rules.value(slot_register(0, EPOCH_COUNT), 0, "EPOCH_COUNT of slot 0 after the refused write");
    rules.write(slot_register(0, BIT_INDEX), 0, STATUS_OK, "BIT_INDEX of slot 0");

    // Commands to a slot that is neither armed nor pending
    constexpr int SLOT = 3;
    rules.value(slot_register(SLOT, COMMAND), 0, "COMMAND of slot 3");
    for (uint32_t code : {0u, 5u, 6u, 7u, 8u, 9u, 0x101u, 0x80000001u}) {
        rules.command(SLOT, code, STATUS_REFUSED, format("unknown code %u", code));
        rules.slot_status(SLOT, set_status(false, false, RESULT_RESET, 0, 0), "after the unknown command");
    }
    rules.command(SLOT, CANCEL, STATUS_OK, "cancel with nothing pending");
    rules.slot_status(SLOT, set_status(false, false, RESULT_RESET, 0, 0), "after the cancel");
    rules.command(SLOT, DISARM, STATUS_OK, "disarm while neither armed nor pending");
    rules.slot_status(SLOT, set_status(false, false, RESULT_RESET, 0, 0), "after the disarm");
    rules.command(SLOT, COMMIT_UPDATE, STATUS_OK, "update while not armed");
    rules.slot_status(SLOT, set_status(false, false, RESULT_NOT_RUNNING, 0, 0), "after the update");

    // Refuse armings whose set fails a check, with the status kept whole
    rules.load_count(SLOT, FAR_LOAD);
    struct Field {
        uint32_t offset;
        uint32_t bad;
        uint32_t good;
        const char* what;
    };
    const std::vector<Field> bad_fields = {
        {PRN_SPACING, 0x0400, 0x0401, "PRN 0"},
        {PRN_SPACING, 0x0421, 0x0401, "PRN 33"},
        {PRN_SPACING, 0x0001, 0x0401, "spacing 0"},
        {PRN_SPACING, 0x0901, 0x0401, "spacing 9"},
        {CODE_PHASE, 0xFFC00000, 0, "chip index 1023"},
        {BIT_INDEX, 20, 0, "bit index 20"},
        {CODE_RATE, LOWEST_RATE - 1, NOMINAL_RATE, "code rate 268422033"},
        {CODE_RATE, HIGHEST_RATE + 1, NOMINAL_RATE, "code rate 268448879"},
    };
    for (const Field& field : bad_fields) {
        rules.write(slot_register(SLOT, field.offset), field.bad, STATUS_OK, format("slot 3 shadow, %s", field.what));
        rules.command(SLOT, COMMIT_ARMING, STATUS_REFUSED, format("arming with %s", field.what));
        rules.slot_status(SLOT, set_status(false, false, RESULT_NOT_RUNNING, 0, 0),
                          format("after the arming with %s", field.what));
        rules.write(slot_register(SLOT, field.offset), field.good, STATUS_OK, "slot 3 shadow, restored");
    }

    // Refuse updates only for their code rate
    for (uint32_t rate : {LOWEST_RATE - 1, HIGHEST_RATE + 1}) {
        rules.write(slot_register(SLOT, CODE_RATE), rate, STATUS_OK, format("CODE_RATE of slot 3, %u", rate));
        rules.command(SLOT, COMMIT_UPDATE, STATUS_REFUSED, format("update with code rate %u", rate));
        rules.slot_status(SLOT, set_status(false, false, RESULT_NOT_RUNNING, 0, 0), "after the refused update");
    }
    rules.write(slot_register(SLOT, PRN_SPACING), {0x0000, 0, 0, NOMINAL_RATE}, STATUS_OK,
                "PRN_SPACING to CODE_RATE of slot 3, PRN 0 and spacing 0");
    rules.write(slot_register(SLOT, CODE_PHASE), {0xFFC00000, 0, 31}, STATUS_OK,
                "CODE_PHASE to BIT_INDEX of slot 3, chip index 1023 and bit index 31");
    rules.command(SLOT, COMMIT_UPDATE, STATUS_OK, "update with arming fields out of range");
    rules.slot_status(SLOT, set_status(false, false, RESULT_NOT_RUNNING, 0, 0), "after the update");

    // Arming at the upper limits of every field, pending until a load count that is never reached
    // Its L of 2^47 - 1 is the farthest that the 256-sample rule takes as ahead of a count near 0.
    const std::vector<uint32_t> upper = {0x0820, 0, 0, HIGHEST_RATE, 0xFFFF, 0, 0xFFFFFFFF, 0x7FFF,
                                         0xFF800000 | 0x3FFFFF, 0, 19};
    rules.write(slot_register(SLOT, PRN_SPACING), upper, STATUS_OK,
                "slot 3 shadow set, PRN 32, spacing 8, chip index 1022, bit index 19, the highest code rate");
    rules.command(SLOT, COMMIT_ARMING, STATUS_OK, "arming at the upper limits");
    rules.slot_status(SLOT, set_status(false, true, RESULT_NOT_RUNNING, 0, 0), "with the arming pending");
    rules.read(slot_register(SLOT, PRN_SPACING), SHADOW_WORDS, STATUS_OK, upper, "slot 3 shadow set after the commit");

    // Refuse shadow writes and commits while the arming is pending
    rules.write(slot_register(SLOT, FREQUENCY), 0x00001234, STATUS_REFUSED, "FREQUENCY of slot 3 while pending");
    rules.write(slot_register(SLOT, BIT_INDEX), 0, STATUS_REFUSED, "BIT_INDEX of slot 3 while pending");
    rules.write(slot_register(SLOT, FREQUENCY), {0x00001234, 0x00005678}, STATUS_REFUSED,
                "FREQUENCY and FREQUENCY_STEP of slot 3 while pending");
    rules.read(slot_register(SLOT, PRN_SPACING), SHADOW_WORDS, STATUS_OK, upper,
               "slot 3 shadow set after the refused writes");
    rules.command(SLOT, COMMIT_ARMING, STATUS_REFUSED, "arming while one is pending");
    rules.command(SLOT, COMMIT_UPDATE, STATUS_REFUSED, "update while an arming is pending");
    rules.command(SLOT, 5, STATUS_REFUSED, "unknown code 5 while pending");
    rules.slot_status(SLOT, set_status(false, true, RESULT_NOT_RUNNING, 0, 0), "after the refused commands");

    // Take shadow writes of another slot meanwhile
    rules.write(slot_register(4, FREQUENCY), 0x12345678, STATUS_OK, "FREQUENCY of slot 4 while slot 3 is pending");
    rules.value(slot_register(4, FREQUENCY), 0x12345678, "FREQUENCY of slot 4");
    rules.write(slot_register(4, FREQUENCY), 0, STATUS_OK, "FREQUENCY of slot 4");

    // Cancel the pending arming, then cancel again
    rules.command(SLOT, CANCEL, STATUS_OK, "cancel of the pending arming");
    rules.slot_status(SLOT, set_status(false, false, RESULT_CANCELLED, 0, 0), "after the cancel");
    rules.command(SLOT, CANCEL, STATUS_OK, "cancel with nothing pending");
    rules.slot_status(SLOT, set_status(false, false, RESULT_CANCELLED, 0, 0), "after the second cancel");

    // Arming at the lower limits, pending, then disarmed
    const std::vector<uint32_t> lower = {0x0101, 0, 0, LOWEST_RATE, 0, 0, 0, 0, 0, 0, 0};
    rules.write(slot_register(SLOT, PRN_SPACING), lower, STATUS_OK,
                "slot 3 shadow set, PRN 1, spacing 1, chip index 0, bit index 0, the lowest code rate");
    rules.load_count(SLOT, FAR_LOAD);
    rules.command(SLOT, COMMIT_ARMING, STATUS_OK, "arming at the lower limits");
    rules.slot_status(SLOT, set_status(false, true, RESULT_CANCELLED, 0, 0), "with the arming pending");
    rules.command(SLOT, DISARM, STATUS_OK, "disarm of the pending arming");
    rules.slot_status(SLOT, set_status(false, false, RESULT_CANCELLED, 0, 0), "after the disarm");

    // Report armings late that reach the corr domain less than 256 samples before L
    rules.write(slot_register(SLOT, CODE_RATE), NOMINAL_RATE, STATUS_OK, "CODE_RATE of slot 3");
    uint64_t before = bench.sample_count();
    rules.write(slot_register(SLOT, FREQUENCY), 0, STATUS_OK, "FREQUENCY of slot 3");
    uint64_t exchange = bench.sample_count() - before;
    uint64_t load = bench.sample_count() + exchange + 100;
    rules.load_count(SLOT, load);
    uint64_t commit_sent = bench.sample_count();
    rules.command(SLOT, COMMIT_ARMING, STATUS_OK,
                  format("arming whose L is %lld samples after the commit is sent",
                         static_cast<long long>(load) - static_cast<long long>(commit_sent)));
    rules.premise(load < commit_sent + 256, format("L %llu lies less than 256 samples after the commit was sent at "
                                                   "sample %llu", static_cast<unsigned long long>(load),
                                                   static_cast<unsigned long long>(commit_sent)));
    rules.slot_status(SLOT, set_status(false, false, RESULT_LATE, 0, 0), "after the late arming");
    rules.load_count(SLOT, FAR_LOAD);
    rules.command(SLOT, COMMIT_ARMING, STATUS_OK, "arming far ahead");
    rules.command(SLOT, DISARM, STATUS_OK, "disarm of the pending arming");
    rules.slot_status(SLOT, set_status(false, false, RESULT_CANCELLED, 0, 0), "after the disarm");
    rules.load_count(SLOT, 0);
    rules.command(SLOT, COMMIT_ARMING, STATUS_OK, "arming with L 0");
    rules.slot_status(SLOT, set_status(false, false, RESULT_LATE, 0, 0), "after the arming with L 0");

    // Leave every other slot as it was
    for (int slot = 0; slot < SLOTS; slot++)
        if (slot != SLOT)
            rules.read(slot_register(slot, 0), SLOT_WORDS, STATUS_OK, SLOT_RESET, format("slot %d at the end", slot));

    rules.summary();
    harness.finish_checks();
    return 0;
}

// ---------------------------------------------------------------------------------------------------------
// Slot commits against the epoch and segment counts
// ---------------------------------------------------------------------------------------------------------

int slot_commit_timing(Harness& harness) {
    Bench& bench = harness.bench;
    bench.set_samples(0, nullptr);
    Rules rules{harness, spoiled_run(harness)};
    if (!harness.start() || !harness.wait_corr_running(0))
        return 1;

    // Discard the records of the armed slot
    rules.write(STREAM_CONTROL, 0, STATUS_OK, "STREAM_CONTROL, disabled");

    // Arm slot 7 with epoch 0 at bit index 10 and counts just before both wraps
    constexpr int SLOT = 7;
    constexpr uint32_t FIRST_EPOCH = 5242860;
    constexpr uint32_t FIRST_SEGMENT = 65534;
    rules.write(EPOCH_COUNT_START, start_word(FIRST_EPOCH, 0x1FE), STATUS_OK, "EPOCH_COUNT_START, E0 5242860, K0 65534");
    rules.value(EPOCH_COUNT_START, start_word(FIRST_EPOCH, 0x1FE), "EPOCH_COUNT_START");
    rules.write(slot_register(SLOT, BIT_INDEX), 10, STATUS_OK, "BIT_INDEX of slot 7");
    uint64_t load = bench.sample_count() + 2 * EPOCH_SAMPLES;
    rules.load_count(SLOT, load);
    rules.command(SLOT, COMMIT_ARMING, STATUS_OK, format("arming with L %llu", static_cast<unsigned long long>(load)));
    rules.slot_status(SLOT, set_status(false, true, RESULT_RESET, 0, 0), "with the arming pending");
    rules.command(SLOT, COMMIT_UPDATE, STATUS_REFUSED, "update while the arming is pending");
    rules.premise(bench.sample_count() + 512 < load, format("commits sent by sample %llu, ahead of L %llu",
                                                            static_cast<unsigned long long>(bench.sample_count()),
                                                            static_cast<unsigned long long>(load)));

    // Applied at L with the start counts
    if (!harness.wait_sample(load + 1000))
        return 1;
    rules.slot_status(SLOT, set_status(true, false, RESULT_APPLIED, 0, 1), "after L");
    rules.value(slot_register(SLOT, ACK_EPOCH), FIRST_EPOCH, "ACK_EPOCH of slot 7 after L");
    rules.value(slot_register(SLOT, ACK_SEGMENT), FIRST_SEGMENT, "ACK_SEGMENT of slot 7 after L");
    rules.value(slot_register(SLOT, EPOCH_COUNT), FIRST_EPOCH, "EPOCH_COUNT of slot 7 in epoch 0");

    // Refuse updates whose code rate is out of range
    for (uint32_t rate : {LOWEST_RATE - 1, HIGHEST_RATE + 1}) {
        rules.write(slot_register(SLOT, CODE_RATE), rate, STATUS_OK, format("CODE_RATE of slot 7, %u", rate));
        rules.command(SLOT, COMMIT_UPDATE, STATUS_REFUSED, format("update with code rate %u", rate));
        rules.slot_status(SLOT, set_status(true, false, RESULT_APPLIED, 0, 1), "after the refused update");
    }
    rules.write(slot_register(SLOT, CODE_RATE), NOMINAL_RATE, STATUS_OK, "CODE_RATE of slot 7");

    // Report updates late for the running segment and for one exactly 2^15 segments away
    rules.write(slot_register(SLOT, START_SEGMENT), FIRST_SEGMENT, STATUS_OK, "START_SEGMENT of slot 7, 65534");
    rules.command(SLOT, COMMIT_UPDATE, STATUS_OK, "update for the running segment 65534");
    rules.slot_status(SLOT, set_status(true, false, RESULT_LATE, 0, 1), "after the update for the running segment");
    rules.value(slot_register(SLOT, ACK_SEGMENT), FIRST_SEGMENT, "ACK_SEGMENT of slot 7 after the late update");
    rules.write(slot_register(SLOT, START_SEGMENT), 32766, STATUS_OK, "START_SEGMENT of slot 7, 32766");
    rules.command(SLOT, COMMIT_UPDATE, STATUS_OK, "update for segment 32766, 2^15 segments behind 65534");
    rules.slot_status(SLOT, set_status(true, false, RESULT_LATE, 0, 1), "after the update 2^15 segments away");

    // Pend an update 2^15 - 1 segments ahead, refuse what meets it and cancel it
    rules.write(slot_register(SLOT, START_SEGMENT), 32765, STATUS_OK, "START_SEGMENT of slot 7, 32765");
    rules.command(SLOT, COMMIT_UPDATE, STATUS_OK, "update for segment 32765, 2^15 - 1 segments ahead of 65534");
    rules.slot_status(SLOT, set_status(true, true, RESULT_LATE, 0, 1), "with the update pending");
    rules.write(slot_register(SLOT, START_SEGMENT), 0, STATUS_REFUSED, "START_SEGMENT of slot 7 while pending");
    rules.value(slot_register(SLOT, START_SEGMENT), 32765, "START_SEGMENT of slot 7 after the refused write");
    rules.command(SLOT, COMMIT_UPDATE, STATUS_REFUSED, "update while one is pending");
    rules.command(SLOT, COMMIT_ARMING, STATUS_REFUSED, "arming while an update is pending");
    rules.slot_status(SLOT, set_status(true, true, RESULT_LATE, 0, 1), "after the refused commits");
    rules.command(SLOT, CANCEL, STATUS_OK, "cancel of the pending update");
    rules.slot_status(SLOT, set_status(true, false, RESULT_CANCELLED, 0, 1), "after the cancel");

    // Pend an update for segment 0, past the wrap, with PRN and spacing out of the arming range
    rules.write(slot_register(SLOT, PRN_SPACING), 0, STATUS_OK, "PRN_SPACING of slot 7, PRN 0 and spacing 0");
    rules.write(slot_register(SLOT, START_SEGMENT), 0, STATUS_OK, "START_SEGMENT of slot 7, 0");
    rules.command(SLOT, COMMIT_UPDATE, STATUS_OK, "update for segment 0");
    rules.slot_status(SLOT, set_status(true, true, RESULT_CANCELLED, 0, 1), "with the update for segment 0 pending");
    uint64_t segment_end = load + 48 + 10 * EPOCH_SAMPLES - EPOCH_SAMPLES / 2;
    rules.premise(bench.sample_count() < segment_end,
                  format("updates of segment 65534 done by sample %llu, its last epoch starts after sample %llu",
                         static_cast<unsigned long long>(bench.sample_count()),
                         static_cast<unsigned long long>(segment_end)));

    // Wrap the epoch count while the update waits
    auto epoch_middle = [&](uint64_t epoch) { return load + 48 + epoch * EPOCH_SAMPLES + EPOCH_SAMPLES / 2; };
    if (!harness.wait_sample(epoch_middle(5)))
        return 1;
    rules.value(slot_register(SLOT, EPOCH_COUNT), FIRST_EPOCH + 5, "EPOCH_COUNT of slot 7 in epoch 5");
    if (!harness.wait_sample(epoch_middle(20)))
        return 1;
    rules.value(slot_register(SLOT, EPOCH_COUNT), (FIRST_EPOCH + 20) % EPOCHS_PER_WRAP,
                "EPOCH_COUNT of slot 7 in epoch 20, past the wrap");
    rules.slot_status(SLOT, set_status(true, true, RESULT_CANCELLED, 0, 1), "in segment 65535");
    rules.value(slot_register(SLOT, ACK_SEGMENT), FIRST_SEGMENT, "ACK_SEGMENT of slot 7 in segment 65535");

    // Applied at segment 0, the first segment after the segment number wraps
    if (!harness.wait_sample(epoch_middle(30)))
        return 1;
    uint32_t first_of_segment = (FIRST_EPOCH + 30) % EPOCHS_PER_WRAP;
    rules.slot_status(SLOT, set_status(true, false, RESULT_APPLIED, 1, 1), "in segment 0");
    rules.value(slot_register(SLOT, ACK_SEGMENT), 0, "ACK_SEGMENT of slot 7 after the update");
    rules.value(slot_register(SLOT, ACK_EPOCH), first_of_segment, "ACK_EPOCH of slot 7 after the update");
    rules.value(slot_register(SLOT, EPOCH_COUNT), first_of_segment, "EPOCH_COUNT of slot 7 in epoch 30");

    // Disarm and keep the counts
    rules.command(SLOT, DISARM, STATUS_OK, "disarm of the armed slot");
    rules.slot_status(SLOT, set_status(false, false, RESULT_APPLIED, 1, 1), "after the disarm");
    if (!harness.wait_sample(bench.sample_count() + 2 * EPOCH_SAMPLES))
        return 1;
    rules.value(slot_register(SLOT, EPOCH_COUNT), first_of_segment, "EPOCH_COUNT of slot 7 two epochs after the disarm");
    rules.value(slot_register(SLOT, ACK_EPOCH), first_of_segment, "ACK_EPOCH of slot 7 after the disarm");
    rules.value(slot_register(SLOT, ACK_SEGMENT), 0, "ACK_SEGMENT of slot 7 after the disarm");
    rules.command(SLOT, DISARM, STATUS_OK, "disarm of the disarmed slot");
    rules.slot_status(SLOT, set_status(false, false, RESULT_APPLIED, 1, 1), "after the second disarm");
    rules.command(SLOT, COMMIT_UPDATE, STATUS_OK, "update of the disarmed slot");
    rules.slot_status(SLOT, set_status(false, false, RESULT_NOT_RUNNING, 1, 1), "after the update");

    // Arm again, changing EPOCH_COUNT_START while the arming waits for L
    rules.write(slot_register(SLOT, PRN_SPACING), 0x401, STATUS_OK, "PRN_SPACING of slot 7");
    rules.write(slot_register(SLOT, BIT_INDEX), 0, STATUS_OK, "BIT_INDEX of slot 7");
    rules.write(EPOCH_COUNT_START, start_word(100, 5), STATUS_OK, "EPOCH_COUNT_START, E0 100, K0 5");
    load = bench.sample_count() + 3 * EPOCH_SAMPLES;
    rules.load_count(SLOT, load);
    rules.command(SLOT, COMMIT_ARMING, STATUS_OK, format("arming with L %llu", static_cast<unsigned long long>(load)));
    rules.slot_status(SLOT, set_status(false, true, RESULT_NOT_RUNNING, 1, 1), "with the second arming pending");
    rules.write(EPOCH_COUNT_START, start_word(200, 7), STATUS_OK, "EPOCH_COUNT_START, E0 200, K0 7, before L");
    rules.premise(bench.sample_count() + 512 < load, format("EPOCH_COUNT_START written by sample %llu, ahead of L %llu",
                                                            static_cast<unsigned long long>(bench.sample_count()),
                                                            static_cast<unsigned long long>(load)));
    if (!harness.wait_sample(load + 1000))
        return 1;
    rules.slot_status(SLOT, set_status(true, false, RESULT_APPLIED, 0, 2), "after the second L");
    rules.value(slot_register(SLOT, ACK_EPOCH), 200, "ACK_EPOCH of slot 7 after the second L");
    rules.value(slot_register(SLOT, ACK_SEGMENT), 7, "ACK_SEGMENT of slot 7 after the second L");
    rules.value(slot_register(SLOT, EPOCH_COUNT), 200, "EPOCH_COUNT of slot 7 in epoch 0 of the second arming");

    // Restart corr with slot 7 armed, slot 2 pending and registers written
    rules.load_count(2, FAR_LOAD);
    rules.command(2, COMMIT_ARMING, STATUS_OK, "arming far ahead");
    rules.slot_status(2, set_status(false, true, RESULT_RESET, 0, 0), "with the arming pending");
    rules.write(slot_register(11, PRN_SPACING), std::vector<uint32_t>(SHADOW_WORDS, 0x00000015), STATUS_OK,
                "every shadow register of slot 11");
    rules.write(BLANK_CONTROL, 0x00000A02, STATUS_OK, "BLANK_CONTROL of antenna 0");
    rules.write(STATS_INTERVAL, 5000, STATUS_OK, "STATS_INTERVAL");
    tally.note("sample clock stops at sample %llu", static_cast<unsigned long long>(bench.sample_count()));
    bench.mark_disturbed();
    bench.stop_sample_clock(true);
    bool held = bench.run_until([&] { return bench.corr_in_reset(); }, 200 * MICROSECOND);
    rules.premise(held, format("corr reset asserted at %.3f us", to_us(bench.now())));
    rules.read(slot_register(SLOT, SET_STATUS), 1, STATUS_BUS_ERROR, {}, "SET_STATUS of slot 7 in the corr reset");
    rules.write(EPOCH_COUNT_START, 0, STATUS_BUS_ERROR, "EPOCH_COUNT_START in the corr reset");
    bench.run_for(200 * MICROSECOND);
    bench.start_sample_clock();
    if (!harness.wait_corr_running(1))
        return 1;
    rules.reset_values("after the corr restart");

    // Count no datagram while the stream is disabled
    rules.value(MEASUREMENT_FRAMES, 0, "MEASUREMENT_FRAMES with the stream disabled");
    rules.value(MEASUREMENT_DROPS, 0, "MEASUREMENT_DROPS with the stream disabled");

    rules.summary();
    harness.finish_checks();
    return 0;
}

}  // namespace

bool run_register_scenario(Harness& harness, CaseData*, int& result) {
    const std::string& scenario = harness.options.scenario;
    if (scenario == "corr_register_rules")
        result = corr_register_rules(harness);
    else if (scenario == "slot_commit_timing")
        result = slot_commit_timing(harness);
    else
        return false;
    return true;
}
