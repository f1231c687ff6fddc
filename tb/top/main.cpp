// Top-level testbench of aniseed_core
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "checks.h"
#include "harness.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

Tally tally;

namespace {

void usage() {
    std::printf(
        "usage: tb_top --scenario NAME [--case DIR] [--second-case DIR] [--name NAME] [--drift none|mixed]\n"
        "              [--inject WHAT]\n"
        "              [--wall-limit SECONDS] [--latency-limit-us US] [--threads N]\n"
        "scenarios: model duplicated_request restarted_host access_at_reset clock_glitch clock_loss_pending\n"
        "           sdram_model capture_register capture_wrap capture_pps readout_requests readout_late_host\n"
        "           capture_corr_reset capture_board_reset\n"
        "           capture_aligned capture_large capture_full fe_statistics fe_spi pps\n"
        "           reset_corr_alone reset_sys_alone reset_rx_alone reset_sdram_alone reset_board bad_frames\n"
        "           transmit_stall corr_register_rules slot_commit_timing clock_missing_edge\n"
        "           continuity_corr_reset continuity_sys_reset drop_continuity pps_width_period\n"
        "inject: record record_cn0 record_residual record_slip record_continuity record_range check ring expect\n"
        "        latency frame alignment sdram_refresh sdram_active\n"
        "        statistics spi_word pps_stamp pps_pulse port_reset bad_frame no_force capture_size\n"
        "        stats_minimum late_host register_rules commit_rules drop_stall_off missing_edge_off\n        pps_width_spoil restart_continuity\n");
}

ClockSettings clock_settings(const std::string& drift) {
    ClockSettings settings;
    settings.reference_timeout = 4 * MICROSECOND;
    if (drift == "mixed") {
        settings.sample = Drift{35.0, 8.0, 4000.0, 0.3};
        settings.reference = Drift{-22.0, 6.0, 6500.0, 1.1};
        settings.receive = Drift{41.0, 5.0, 2700.0, 2.0};
    }
    return settings;
}

bool scenario_needs_case(const std::string& scenario) {
    return scenario == "model" || scenario == "clock_glitch" || scenario == "clock_loss_pending" ||
           scenario == "capture_aligned" || scenario == "fe_statistics" || scenario.rfind("reset_", 0) == 0 ||
           scenario == "bad_frames" || scenario == "transmit_stall" || scenario == "clock_missing_edge" ||
           scenario.rfind("continuity_", 0) == 0 || scenario == "drop_continuity";
}

// Spoil the SDRAM model's view of the command stream so that its checks must fail
bool inject_sdram(Harness& harness, const std::string& what) {
    if (what == "sdram_refresh")
        harness.sdram.inject = SdramModel::Inject::SKIP_REFRESH;
    else if (what == "sdram_active")
        harness.sdram.inject = SdramModel::Inject::LATE_ACTIVE;
    else
        return false;
    tally.note("injecting a bad input: %s", what.c_str());
    return true;
}

// Spoil the first record property of every kind
void spoil_checks(CaseData& data) {
    bool done[4] = {};
    for (RecordCheck& check : data.checks) {
        if (done[check.kind])
            continue;
        done[check.kind] = true;
        switch (check.kind) {
        case RecordCheck::FLAGS: check.value ^= check.mask; break;
        case RecordCheck::TAP: check.value = (check.value + 1) % 7; break;
        case RecordCheck::CN0:
        case RecordCheck::MEAN: check.tolerance = -1; break;
        }
    }
    for (int kind = 0; kind < 4; kind++)
        if (!done[kind])
            tally.note("the case has no record property of kind %d to spoil", kind);
}

// Spoil one expectation so that its check must fail
void inject(Harness& harness, CaseData& data, const std::string& what) {
    if (what.empty() || inject_sdram(harness, what))
        return;
    tally.note("injecting a bad input: %s", what.c_str());
    if (unit_injection(what) || reset_injection(what) || capture_injection(what))
        return;
    if (what == "record" && !data.records.empty())
        data.records.front()[17] ^= 0x01;
    else if (what == "record_cn0" && !data.records.empty())
        data.records.front()[33] ^= 0x01;
    else if (what == "record_residual" && !data.records.empty())
        data.records.front()[35] ^= 0x01;
    else if (what == "record_slip" && !data.records.empty())
        data.records.front()[2] ^= 0x01;
    else if (what == "record_continuity" && !data.records.empty())
        data.records.front()[2] ^= 0x02;
    else if (what == "record_range" && !data.records.empty())
        data.records.front()[2] ^= 0x04;
    else if (what == "check")
        spoil_checks(data);
    else if (what == "ring" && !data.ring.empty())
        data.ring.front().words[3] ^= 0x00000100;
    else if (what == "expect") {
        for (HostLine& line : data.host) {
            if (line.kind == HostLine::EXPECT) {
                line.data ^= 0x00000010;
                break;
            }
        }
    } else if (what == "latency")
        harness.options.latency_limit_us = 20.0;
    else if (what == "frame")
        harness.monitor.corrupt_frame = 8;
    else if (what == "alignment")
        harness.bench.feed_offset = 1;
    else if (what == "missing_edge_off" || what == "restart_continuity")
        return;
    else
        tally.fail("unknown injection %s", what.c_str());
    harness.records.latency_limit = static_cast<Femtoseconds>(harness.options.latency_limit_us * MICROSECOND);
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int index = 1; index < argc; index++) {
        std::string argument = argv[index];
        auto value = [&]() -> std::string {
            if (index + 1 >= argc) {
                std::printf("tb_top: %s needs a value\n", argument.c_str());
                std::exit(2);
            }
            return argv[++index];
        };
        if (argument == "--scenario")
            options.scenario = value();
        else if (argument == "--case")
            options.case_directory = value();
        else if (argument == "--second-case")
            options.second_case_directory = value();
        else if (argument == "--name")
            options.name = value();
        else if (argument == "--drift")
            options.drift = value();
        else if (argument == "--inject")
            options.inject = value();
        else if (argument == "--wall-limit")
            options.wall_limit = std::atof(value().c_str());
        else if (argument == "--latency-limit-us")
            options.latency_limit_us = std::atof(value().c_str());
        else if (argument == "--scan-interval-ms")
            options.scan_interval_ms = std::atof(value().c_str());
        else if (argument == "--help") {
            usage();
            return 0;
        } else if (argument.rfind("+verilator", 0) == 0) {
            continue;
        } else {
            std::printf("tb_top: unknown argument %s\n", argument.c_str());
            usage();
            return 2;
        }
    }
    if (options.drift != "none" && options.drift != "mixed") {
        std::printf("tb_top: unknown drift profile %s\n", options.drift.c_str());
        return 2;
    }

    std::printf("tb_top: case %s, scenario %s, drift %s\n", options.name.c_str(), options.scenario.c_str(),
                options.drift.c_str());
    ClockSettings clocks = clock_settings(options.drift);
    if (options.drift != "none")
        std::printf("tb_top: sample %s, reference %s, receive %s\n", clocks.sample.describe().c_str(),
                    clocks.reference.describe().c_str(), clocks.receive.describe().c_str());

    // Case files
    std::unique_ptr<CaseData> data;
    if (scenario_needs_case(options.scenario)) {
        data.reset(new CaseData);
        std::string error;
        if (options.case_directory.empty() || !data->load(options.case_directory, error)) {
            tally.fail("case files cannot be read: %s", options.case_directory.empty() ? "no --case given" : error.c_str());
            tally.summary();
            return 1;
        }
        std::printf("tb_top: %zu samples, %zu host lines, %zu records, %zu ring epochs, end at sample %llu\n",
                    data->samples.size(), data->host.size(), data->records.size(), data->ring.size(),
                    static_cast<unsigned long long>(data->end));
        if (data->records.empty())
            tally.note("the case expects no records");
    }
    std::unique_ptr<CaseData> second;
    if (!options.second_case_directory.empty()) {
        second.reset(new CaseData);
        std::string error;
        if (!second->load(options.second_case_directory, error)) {
            tally.fail("case files cannot be read: %s", error.c_str());
            tally.summary();
            return 1;
        }
        std::printf("tb_top: second case %zu samples, %zu host lines, %zu records, end at sample %llu\n",
                    second->samples.size(), second->host.size(), second->records.size(),
                    static_cast<unsigned long long>(second->end));
        if (options.inject == "restart_continuity" && !second->records.empty())
            second->records.front()[2] ^= 0x02;
    }

    // Start the design's sample count where the case asks
    std::vector<char*> arguments(argv, argv + argc);
    std::string count_argument;
    if (data && data->count_start != 0) {
        count_argument = "+sample_count_start=" + std::to_string(data->count_start);
        arguments.push_back(&count_argument[0]);
        std::printf("tb_top: the sample count starts at %llu\n", static_cast<unsigned long long>(data->count_start));
    }

    auto wall_start = std::chrono::steady_clock::now();
    Harness harness(options, clocks, static_cast<int>(arguments.size()), arguments.data());
    harness.bench.count_start = data ? data->count_start : 0;
    harness.second_case = second.get();
    if (data)
        inject(harness, *data, options.inject);
    else if (!options.inject.empty() && options.inject != "frame" && options.inject != "latency" &&
             !inject_sdram(harness, options.inject) && !unit_injection(options.inject) &&
             !reset_injection(options.inject) && !capture_injection(options.inject) &&
             !register_injection(options.inject))
        tally.fail("injection %s needs a model case", options.inject.c_str());
    else if (options.inject == "frame")
        harness.monitor.corrupt_frame = 3;

    int result = run_scenario(harness, data.get());

#if VM_COVERAGE
    // Write this case's line coverage for the merge
    if (const char* folder = std::getenv("ANISEED_COVERAGE_DIR"))
        Verilated::threadContextp()->coveragep()->write(std::string(folder) + "/" + options.name + ".dat");
#endif

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    double simulated = to_us(harness.bench.now());
    std::printf("tb_top: %.1f us simulated in %.1f s, %.1f us per second, %llu evaluations\n", simulated, wall,
                simulated / wall, static_cast<unsigned long long>(harness.bench.evaluations()));
    if (result != 0 && tally.failed() == 0)
        tally.fail("the scenario stopped early");
    tally.summary();
    return tally.failed() == 0 ? 0 : 1;
}
