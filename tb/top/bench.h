// Top-level bench
#pragma once

#include <chrono>
#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

class Vaniseed_core;
class VerilatedContext;

using Femtoseconds = int64_t;

constexpr Femtoseconds PICOSECOND = 1000;
constexpr Femtoseconds NANOSECOND = 1000 * PICOSECOND;
constexpr Femtoseconds MICROSECOND = 1000 * NANOSECOND;
constexpr Femtoseconds MILLISECOND = 1000 * MICROSECOND;
constexpr Femtoseconds NEVER = INT64_MAX / 4;

double to_us(Femtoseconds time);

// Frequency offset of one oscillator
struct Drift {
    double static_ppm = 0.0;
    double wander_ppm = 0.0;
    double wander_period_us = 1000.0;
    double wander_phase = 0.0;

    double at(double time) const;
    std::string describe() const;
};

struct ClockSettings {
    Drift sample;
    Drift reference;
    Drift receive;
    Femtoseconds corr_offset = 700 * PICOSECOND;
    Femtoseconds sys_offset = 900 * PICOSECOND;
    Femtoseconds sdram_offset = 1300 * PICOSECOND;
    Femtoseconds receive_start = 3100 * PICOSECOND;
    Femtoseconds sys_lock_delay = 3 * MICROSECOND;
    Femtoseconds corr_lock_delay = 5 * MICROSECOND;
    Femtoseconds reference_timeout = 1 * MICROSECOND;
};

struct Pulse {
    Femtoseconds rise;
    Femtoseconds fall;
};

struct Clock {
    std::string name;
    uint8_t* pin = nullptr;
    std::deque<Pulse> pulses;
    bool high = false;
    Femtoseconds fall_at = 0;
    uint64_t rises = 0;
};

// Samples of one run of the corr domain (from one corr reset release to the next reset)
struct SampleRun {
    const std::vector<uint16_t>* words = nullptr;
    std::vector<Femtoseconds> write_time;
    Femtoseconds start = 0;
    uint64_t alignment_checked = 0;
    uint64_t alignment_errors = 0;
    uint64_t beyond_file = 0;
    uint64_t disturbed_from = UINT64_MAX;
};

class Bench {
public:
    Bench(const ClockSettings& settings, int argc, char** argv);
    ~Bench();

    Vaniseed_core* top() { return top_.get(); }
    Femtoseconds now() const { return now_; }

    // Advance by one clock event
    void step();
    bool run_until(const std::function<bool()>& done, Femtoseconds limit);
    void run_for(Femtoseconds duration);

    // Sample clock disturbances
    void add_extra_sample_edge();
    void drop_sample_edge();
    void stop_sample_clock(bool corr_stops_too);
    void start_sample_clock();
    bool sample_clock_stopped() const { return sample_stopped_; }

    // Board reset pin
    void set_board_reset(bool asserted);

    // Receive clock loss, as when the PHY stops RXC
    void stop_receive_clock();
    void start_receive_clock();
    bool receive_clock_stopped() const { return receive_stopped_; }

    // Sample file of each run, the last one given also serving later runs
    void set_samples(int run, const std::vector<uint16_t>* words);
    int sample_run() const { return static_cast<int>(runs_.size()) - 1; }
    const SampleRun* run(int index) const;
    void mark_disturbed();
    uint64_t sample_count() const { return sample_count_; }

    // First sample count of every stream start, which the design takes from +sample_count_start
    // Sample counts of the bench and the case files are indices from the stream start, and a count that the
    // design reports maps back to its index modulo 2^48.
    uint64_t count_start = 0;
    uint64_t sample_index(uint64_t count) const { return (count - count_start) & ((1ULL << 48) - 1); }
    bool sample_running() const { return sample_running_; }

    // Observed internals
    bool corr_in_reset() const;
    bool sys_in_reset() const;
    bool rx_in_reset() const;
    int settle_count() const;
    bool corr_bridge_pending() const;
    bool corr_bridge_in_reset() const;

    // Feed the file this many words late, to show that the alignment check fails
    int feed_offset = 0;

    // Hooks
    std::function<void()> before_receive_edge;
    std::function<void()> before_sdram_edge;
    std::function<void()> after_sys_edge;
    std::function<void()> after_corr_edge;
    std::function<void()> after_step;

    // Wall-clock limit of the whole run
    std::chrono::steady_clock::time_point wall_deadline = std::chrono::steady_clock::time_point::max();
    bool timed_out = false;
    bool halted = false;

    // Statistics
    uint64_t evaluations() const { return evaluations_; }
    const std::vector<Clock>& clocks() const { return clocks_; }

private:
    enum ClockIndex { SAMPLE, CORR, REF, SYS, SDRAM, RX, CLOCK_COUNT };

    void generate_sample_period();
    void generate_reference_period();
    void generate_receive_period();
    void update_locks();
    void feed_sample();
    void observe_corr();
    bool out_of_time();

    ClockSettings settings_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vaniseed_core> top_;
    std::vector<Clock> clocks_;
    Femtoseconds now_ = 0;
    uint64_t evaluations_ = 0;
    uint64_t steps_ = 0;

    // Oscillators, times in femtoseconds kept as doubles between edges
    double sample_time_;
    double reference_time_;
    double receive_time_;

    // Disturbances of the sample pin
    int extra_edges_ = 0;
    int dropped_edges_ = 0;
    bool sample_stopped_ = false;
    bool corr_stopped_ = false;
    bool receive_stopped_ = false;
    Femtoseconds last_sample_rise_ = 0;

    // PLL lock model
    Femtoseconds sys_lock_at_ = NEVER;
    Femtoseconds corr_lock_at_ = NEVER;

    // Sample feed
    std::vector<SampleRun> runs_;
    std::vector<const std::vector<uint16_t>*> run_files_;
    bool write_reset_seen_ = true;
    uint64_t sample_count_ = 0;
    bool sample_running_ = false;
};
