// Harness shared by every case
#pragma once

#include <chrono>
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "bench.h"
#include "case_data.h"
#include "checkers.h"
#include "ethernet.h"
#include "host.h"
#include "readout_client.h"
#include "sdram_model.h"

// Register addresses
constexpr uint32_t ID = 0x0000;
constexpr uint32_t VERSION = 0x0004;
constexpr uint32_t STATUS = 0x0008;
constexpr uint32_t RESTART_COUNT = 0x000C;
constexpr uint32_t FAULT_CAUSE = 0x0010;
constexpr uint32_t MEASUREMENT_DROPS = 0x0014;
constexpr uint32_t MEASUREMENT_FRAMES = 0x0018;
constexpr uint32_t EDGE_COUNT = 0x001C;
constexpr uint32_t STREAM_IP = 0x010C;
constexpr uint32_t STREAM_MAC_HIGH = 0x0110;
constexpr uint32_t STREAM_MAC_LOW = 0x0114;
constexpr uint32_t STREAM_CONTROL = 0x0118;
constexpr uint32_t CORR_STATUS = 0x10000;
constexpr uint32_t SAMPLE_COUNT_LOW = 0x10004;
constexpr uint32_t BLANK_CONTROL = 0x10010;
constexpr uint32_t SDRAM_BASE = 0x20000;
constexpr uint32_t SLOT_BASE = 0x11000;
constexpr uint32_t COMMAND = 0x00;
constexpr uint32_t SET_STATUS = 0x04;
constexpr uint32_t ACK_SEGMENT = 0x0C;
constexpr uint32_t START_SEGMENT = 0x24;
constexpr uint32_t LOAD_COUNT_LOW = 0x28;
constexpr uint32_t LOAD_COUNT_HIGH = 0x2C;
constexpr uint32_t EPOCH_COUNT = 0x3C;

inline uint32_t slot_register(int slot, uint32_t offset) { return SLOT_BASE + 0x40 * slot + offset; }

constexpr double SAMPLES_PER_MS = 16368.0;

struct Options {
    std::string name = "case";
    std::string scenario = "model";
    std::string case_directory;
    std::string second_case_directory;
    std::string drift = "none";
    std::string inject;
    double wall_limit = 3600.0;
    double latency_limit_us = 500.0;
    double scan_interval_ms = 8.0;
};

class Harness {
public:
    Harness(const Options& options, const ClockSettings& clocks, int argc, char** argv);

    // Common steps
    bool start();
    bool configure_stream();
    bool wait_corr_running(int run);
    bool wait_sample(uint64_t sample, Femtoseconds slack = 2 * MILLISECOND);
    void run_host_lines(const CaseData& data, uint64_t stop_before, bool include_end);
    void finish_checks();
    void final_ring_scan();

    // Checked register access
    bool expect_read(uint32_t address, uint32_t value, const char* what);
    bool expect_status(const Response& response, int status, const char* what);
    uint32_t read_value(uint32_t address, bool& good);

    // Called after every sys edge when set
    std::function<void()> watch;

    // Network answers other than register responses
    std::deque<Frame> other_frames;

    Options options;
    Bench bench;
    ReceiveDriver driver;
    TransmitMonitor monitor;
    RegisterClient client;
    RecordChecker records;
    RingChecker rings;
    std::vector<RegisterClient*> clients;
    SdramModel sdram;
    ReadoutClient readout;
    std::vector<ReadoutClient*> readout_clients;

    // The capture cases need the SDRAM initialized by their end
    bool require_sdram = false;

    // Checker of the measurement datagrams when not records, for a case that restarts the sys domain
    RecordChecker* record_sink = nullptr;

    // Case files of the run after a reset, for a case whose runs differ
    const CaseData* second_case = nullptr;

    Endpoint image;
    Endpoint stream;
    uint64_t host_lag_max = 0;
    uint64_t writes_sent = 0;
    bool timed_out = false;

private:
    void dispatch(const Frame& frame);
    void background();

    std::chrono::steady_clock::time_point wall_start_;
    Femtoseconds next_scan_ = 0;
    Femtoseconds scan_due_ = 0;
    bool scan_pending_ = false;
    uint64_t steps_ = 0;
};

int run_scenario(Harness& harness, CaseData* data);
bool run_capture_scenario(Harness& harness, CaseData* data, int& result);
bool capture_injection(const std::string& what);
bool run_unit_scenario(Harness& harness, CaseData* data, int& result);
bool unit_injection(const std::string& what);
bool run_reset_scenario(Harness& harness, CaseData* data, int& result);
bool reset_injection(const std::string& what);
bool run_register_scenario(Harness& harness, CaseData* data, int& result);
bool register_injection(const std::string& what);
