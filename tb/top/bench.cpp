// Top-level bench
#include "bench.h"

#include <cmath>
#include <cstdio>

#include "Vaniseed_core.h"
#include "checks.h"
#include "signals.h"
#include "verilated.h"

namespace {

constexpr double SAMPLE_PERIOD = 1e15 / 16.368e6;
constexpr double REFERENCE_PERIOD = 1e15 / 25e6;
constexpr double RECEIVE_PERIOD = 1e15 / 125e6;

Femtoseconds whole(double time) { return static_cast<Femtoseconds>(std::llround(time)); }

}  // namespace

double to_us(Femtoseconds time) { return static_cast<double>(time) / MICROSECOND; }

double Drift::at(double time) const {
    double wander = wander_ppm * std::sin(2.0 * M_PI * time / (wander_period_us * MICROSECOND) + wander_phase);
    return (static_ppm + wander) * 1e-6;
}

std::string Drift::describe() const {
    char text[96];
    std::snprintf(text, sizeof text, "%+.1f ppm, wander %.1f ppm over %.0f us", static_ppm, wander_ppm,
                  wander_period_us);
    return text;
}

Bench::Bench(const ClockSettings& settings, int argc, char** argv)
    : settings_(settings), context_(new VerilatedContext) {
    context_->commandArgs(argc, argv);

    // Report a failed assertion as a failed check instead of aborting the process
    context_->fatalOnError(false);
    top_.reset(new Vaniseed_core{context_.get(), "TOP"});

    clocks_.resize(CLOCK_COUNT);
    clocks_[SAMPLE].name = "sample";
    clocks_[SAMPLE].pin = &top_->clk_sample;
    clocks_[CORR].name = "corr";
    clocks_[CORR].pin = &top_->clk_corr;
    clocks_[REF].name = "ref";
    clocks_[REF].pin = &top_->clk_ref;
    clocks_[SYS].name = "sys";
    clocks_[SYS].pin = &top_->clk_sys;
    clocks_[SDRAM].name = "sdram";
    clocks_[SDRAM].pin = &top_->clk_sdram;
    clocks_[RX].name = "rx";
    clocks_[RX].pin = &top_->clk_rx;

    // Start every oscillator at a different phase
    sample_time_ = 11.0 * NANOSECOND;
    reference_time_ = 2.0 * NANOSECOND;
    receive_time_ = static_cast<double>(settings_.receive_start);

    // Release the board reset at start, hold the PLLs unlocked
    top_->board_reset_n = 1;
    top_->pll_sys_locked = 0;
    top_->pll_corr_locked = 0;
    top_->fe_sample = 0;
    top_->rgmii_rx_data = 0;
    top_->rgmii_rx_ctl = 0;
    top_->phy_mdio_in = 1;
    top_->phy_int_n = 1;
    top_->pps_in = 0;
    top_->sdram_dq_in = 0;
    for (auto& clock : clocks_)
        *clock.pin = 0;
    top_->eval();
    evaluations_++;
}

Bench::~Bench() { top_->final(); }

// Sample clock and the corr clock that PLL 1 makes from it
void Bench::generate_sample_period() {
    double period = SAMPLE_PERIOD / (1.0 + settings_.sample.at(sample_time_));
    double start = sample_time_;

    if (!sample_stopped_) {
        if (dropped_edges_ > 0) {
            dropped_edges_--;
        } else if (extra_edges_ > 0) {
            extra_edges_--;
            clocks_[SAMPLE].pulses.push_back({whole(start), whole(start + period / 4)});
            clocks_[SAMPLE].pulses.push_back({whole(start + period / 2), whole(start + 3 * period / 4)});
        } else {
            clocks_[SAMPLE].pulses.push_back({whole(start), whole(start + period / 2)});
        }
    }
    if (!corr_stopped_) {
        for (int phase = 0; phase < 5; phase++) {
            double rise = start + settings_.corr_offset + phase * period / 5;
            clocks_[CORR].pulses.push_back({whole(rise), whole(rise + period / 10)});
        }
    }
    sample_time_ = start + period;
}

// Oscillator and the sys and sdram clocks that PLL 2 makes from it
void Bench::generate_reference_period() {
    double period = REFERENCE_PERIOD / (1.0 + settings_.reference.at(reference_time_));
    double start = reference_time_;
    clocks_[REF].pulses.push_back({whole(start), whole(start + period / 2)});
    for (int phase = 0; phase < 5; phase++) {
        double rise = start + settings_.sys_offset + phase * period / 5;
        clocks_[SYS].pulses.push_back({whole(rise), whole(rise + period / 10)});
    }
    for (int phase = 0; phase < 4; phase++) {
        double rise = start + settings_.sdram_offset + phase * period / 4;
        clocks_[SDRAM].pulses.push_back({whole(rise), whole(rise + period / 8)});
    }
    reference_time_ = start + period;
}

void Bench::generate_receive_period() {
    double period = RECEIVE_PERIOD / (1.0 + settings_.receive.at(receive_time_));
    if (!receive_stopped_)
        clocks_[RX].pulses.push_back({whole(receive_time_), whole(receive_time_ + period / 2)});
    receive_time_ += period;
}

// PLL lock follows its reset input and, for PLL 1, a running reference
void Bench::update_locks() {
    if (top_->pll_sys_reset) {
        sys_lock_at_ = NEVER;
    } else if (sys_lock_at_ == NEVER) {
        sys_lock_at_ = now_ + settings_.sys_lock_delay;
    }
    top_->pll_sys_locked = now_ >= sys_lock_at_;

    bool reference = !sample_stopped_ || now_ - last_sample_rise_ < settings_.reference_timeout;
    if (top_->pll_corr_reset || !reference) {
        corr_lock_at_ = NEVER;
    } else if (corr_lock_at_ == NEVER) {
        corr_lock_at_ = now_ + settings_.corr_lock_delay;
    }
    top_->pll_corr_locked = now_ >= corr_lock_at_;
}

// Present the sample word that the FIFO will take on this edge
void Bench::feed_sample() {
    auto* root = top_->rootp;
    bool write_reset = TB_WRITE_RESET(root);
    if (write_reset) {
        write_reset_seen_ = true;
#ifdef ANISEED_NETLIST
        // Set up the next run's first word, which the shell's pin register holds at the first write
        size_t next = runs_.size();
        const std::vector<uint16_t>* words =
            next < run_files_.size() ? run_files_[next] : (run_files_.empty() ? nullptr : run_files_.back());
        size_t first = static_cast<size_t>(feed_offset);
        top_->fe_sample = words && first < words->size() ? (*words)[first] : 0;
#endif
        return;
    }
    if (write_reset_seen_) {
        write_reset_seen_ = false;
        SampleRun run;
        size_t index = runs_.size();
        run.words = index < run_files_.size() ? run_files_[index] : (run_files_.empty() ? nullptr : run_files_.back());
        run.start = now_;
        runs_.push_back(std::move(run));
    }
#ifdef ANISEED_NETLIST
    // The synthesized I/O shell registers the pins before the FIFO, so a write takes the word presented on
    // the edge before it: count this edge's write and present the word of the next one
    SampleRun& shell_run = runs_.back();
    if (TB_FIFO_WRITE(root)) {
        if (shell_run.words && shell_run.write_time.size() + feed_offset >= shell_run.words->size())
            shell_run.beyond_file++;
        shell_run.write_time.push_back(now_);
    }
    size_t next_word = shell_run.write_time.size() + feed_offset;
    top_->fe_sample = shell_run.words && next_word < shell_run.words->size() ? (*shell_run.words)[next_word] : 0;
    return;
#endif
    if (!TB_FIFO_WRITE(root))
        return;

    SampleRun& run = runs_.back();
    size_t index = run.write_time.size() + feed_offset;
    uint16_t word = 0;
    if (run.words && index < run.words->size())
        word = (*run.words)[index];
    else if (run.words)
        run.beyond_file++;
    top_->fe_sample = word;
    run.write_time.push_back(now_);
}

// Follow the corr-domain sample count and check the word against the file
void Bench::observe_corr() {
    auto* root = top_->rootp;
    bool running = TB_SAMPLE_RUNNING(root);
    uint64_t count = sample_index(TB_SAMPLE_COUNT(root));
    if (running && (!sample_running_ || count != sample_count_) && !runs_.empty()) {
        SampleRun& run = runs_.back();
        if (run.words && count < run.words->size() && count < run.disturbed_from) {
            run.alignment_checked++;
            if (TB_SAMPLE_WORD(root) != (*run.words)[count]) {
                if (run.alignment_errors < 5)
                    std::printf("FAIL alignment: sample %llu reads %04x, file holds %04x\n",
                                static_cast<unsigned long long>(count), TB_SAMPLE_WORD(root),
                                (*run.words)[count]);
                run.alignment_errors++;
            }
        }
    }
    sample_running_ = running;
    sample_count_ = count;
}

void Bench::step() {
    // Make the edges of every oscillator period that has begun
    for (;;) {
        Femtoseconds earliest = NEVER;
        for (auto& clock : clocks_)
            if (!clock.pulses.empty() && clock.pulses.front().rise < earliest)
                earliest = clock.pulses.front().rise;
        Femtoseconds sample = whole(sample_time_);
        Femtoseconds reference = whole(reference_time_);
        Femtoseconds receive = whole(receive_time_);
        if (sample <= reference && sample <= receive && sample <= earliest)
            generate_sample_period();
        else if (reference <= receive && reference <= earliest)
            generate_reference_period();
        else if (receive <= earliest)
            generate_receive_period();
        else
            break;
    }

    Femtoseconds time = NEVER;
    for (auto& clock : clocks_)
        if (!clock.pulses.empty() && clock.pulses.front().rise < time)
            time = clock.pulses.front().rise;
    now_ = time;

    // Lower every clock whose high phase has ended
    // A clock about to rise must have been seen low by an evaluation, which costs one more here.
    bool rising_was_high = false;
    for (auto& clock : clocks_) {
        if (clock.high && clock.fall_at <= time) {
            *clock.pin = 0;
            clock.high = false;
            if (!clock.pulses.empty() && clock.pulses.front().rise == time)
                rising_was_high = true;
        }
    }
    if (rising_was_high) {
        top_->eval();
        evaluations_++;
    }

    update_locks();

    // Drive the inputs of the clocks that rise now
    bool rises[CLOCK_COUNT] = {};
    for (int index = 0; index < CLOCK_COUNT; index++)
        rises[index] = !clocks_[index].pulses.empty() && clocks_[index].pulses.front().rise == time;
    if (rises[SAMPLE]) {
        feed_sample();
        last_sample_rise_ = time;
    }
    if (rises[RX] && before_receive_edge)
        before_receive_edge();
    if (rises[SDRAM] && before_sdram_edge)
        before_sdram_edge();

    for (int index = 0; index < CLOCK_COUNT; index++) {
        if (!rises[index])
            continue;
        Clock& clock = clocks_[index];
        *clock.pin = 1;
        clock.high = true;
        clock.fall_at = clock.pulses.front().fall;
        clock.pulses.pop_front();
        clock.rises++;
    }
    context_->time(static_cast<uint64_t>(time / PICOSECOND));
    top_->eval();
    evaluations_++;

    if (rises[CORR]) {
        observe_corr();
        if (after_corr_edge)
            after_corr_edge();
    }
    if (rises[SYS] && after_sys_edge)
        after_sys_edge();
    if (after_step)
        after_step();
}

bool Bench::out_of_time() {
    if (timed_out || halted)
        return true;
    if (context_->gotFinish()) {
        halted = true;
        tally.fail("the design stopped the simulation at %.3f us ($stop, $fatal or a failed assertion)", to_us(now_));
        return true;
    }
    if ((++steps_ & 0xFFF) == 0 && std::chrono::steady_clock::now() > wall_deadline) {
        timed_out = true;
        tally.fail("time-out: the wall-clock limit was reached at %.3f us of simulated time", to_us(now_));
    }
    return timed_out;
}

bool Bench::run_until(const std::function<bool()>& done, Femtoseconds limit) {
    Femtoseconds end = now_ + limit;
    while (!done()) {
        if (now_ >= end || out_of_time())
            return false;
        step();
    }
    return true;
}

void Bench::run_for(Femtoseconds duration) {
    Femtoseconds end = now_ + duration;
    while (now_ < end && !out_of_time())
        step();
}

void Bench::add_extra_sample_edge() { extra_edges_++; }

void Bench::drop_sample_edge() { dropped_edges_++; }

void Bench::stop_sample_clock(bool corr_stops_too) {
    sample_stopped_ = true;
    corr_stopped_ = corr_stops_too;
}

void Bench::start_sample_clock() {
    sample_stopped_ = false;
    corr_stopped_ = false;
}

void Bench::set_board_reset(bool asserted) { top_->board_reset_n = asserted ? 0 : 1; }

// Drop the receive edges not yet made, so the clock stops after its current pulse
void Bench::stop_receive_clock() {
    receive_stopped_ = true;
    clocks_[RX].pulses.clear();
}

void Bench::start_receive_clock() { receive_stopped_ = false; }

void Bench::set_samples(int run, const std::vector<uint16_t>* words) {
    if (static_cast<int>(run_files_.size()) <= run)
        run_files_.resize(run + 1, words);
    run_files_[run] = words;
    if (run < static_cast<int>(runs_.size()))
        runs_[run].words = words;
}

void Bench::mark_disturbed() {
    if (!runs_.empty())
        runs_.back().disturbed_from = sample_count_;
}

const SampleRun* Bench::run(int index) const {
    if (index < 0 || index >= static_cast<int>(runs_.size()))
        return nullptr;
    return &runs_[index];
}

bool Bench::corr_in_reset() const { return TB_RST_CORR(top_->rootp); }

bool Bench::sys_in_reset() const { return TB_RST_SYS(top_->rootp); }

bool Bench::rx_in_reset() const { return TB_RST_RX(top_->rootp); }

int Bench::settle_count() const { return TB_SETTLE_COUNT(top_->rootp); }

bool Bench::corr_bridge_pending() const { return TB_CORR_BRIDGE_PENDING(top_->rootp); }

bool Bench::corr_bridge_in_reset() const { return TB_CORR_BRIDGE_IN_RESET(top_->rootp); }
