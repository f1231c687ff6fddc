#!/usr/bin/env python3
"""Run cases of the top-level testbench, each in its own process, and report them."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import threading
import time

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]

# Case: scenario, model case, clock drift and, for a case whose run after a reset differs, its model case
CASES = {
    "smoke": ("model", "smoke", "none"),
    "smoke_drift": ("model", "smoke", "mixed"),
    "arming_cold": ("model", "arming_cold", "none"),
    "arming_cold_drift": ("model", "arming_cold", "mixed"),
    "aligned_epochs": ("model", "aligned_epochs", "none"),
    "bit_signs": ("model", "bit_signs", "none"),
    "noise_blank": ("model", "noise_blank", "none"),
    "late_update": ("model", "late_update", "none"),
    "epoch_wrap_top": ("model", "epoch_wrap_top", "none"),
    "duplicated_request": ("duplicated_request", None, "none"),
    "restarted_host": ("restarted_host", None, "none"),
    "access_at_reset": ("access_at_reset", None, "none"),
    "clock_glitch": ("clock_glitch", "arming_cold", "none"),
    "clock_loss_pending": ("clock_loss_pending", "smoke", "none"),
    "sdram_model": ("sdram_model", None, "none"),
    "capture_register": ("capture_register", None, "none"),
    "capture_wrap": ("capture_wrap", None, "none"),
    "capture_wrap_drift": ("capture_wrap", None, "mixed"),
    "capture_pps": ("capture_pps", None, "none"),
    "readout_requests": ("readout_requests", None, "none"),
    "readout_late_host": ("readout_late_host", None, "none"),
    "capture_corr_reset": ("capture_corr_reset", None, "none"),
    "capture_board_reset": ("capture_board_reset", None, "none"),
    "capture_aligned": ("capture_aligned", "aligned_epochs", "none"),
    "capture_large": ("capture_large", None, "none"),
    "capture_full": ("capture_full", None, "none"),
    "fe_statistics": ("fe_statistics", "fe_statistics", "none"),
    "fe_spi": ("fe_spi", None, "none"),
    "pps": ("pps", None, "none"),
    "reset_corr_alone": ("reset_corr_alone", "smoke", "none"),
    "reset_sys_alone": ("reset_sys_alone", "smoke", "none"),
    "reset_rx_alone": ("reset_rx_alone", "smoke", "none"),
    "reset_sdram_alone": ("reset_sdram_alone", "smoke", "none"),
    "reset_board": ("reset_board", "smoke", "none"),
    "bad_frames": ("bad_frames", "smoke", "none"),
    "transmit_stall": ("transmit_stall", "aligned_epochs", "none"),
    "corr_register_rules": ("corr_register_rules", None, "none"),
    "slot_commit_timing": ("slot_commit_timing", None, "none"),
    "update_offsets": ("model", "update_offsets", "none"),
    "back_to_back_taps": ("model", "back_to_back_taps", "none"),
    "bit_sign_slip": ("model", "bit_sign_slip", "none"),
    "carrier_step_slip": ("model", "carrier_step_slip", "none"),
    "rearm_continuity": ("model", "rearm_continuity", "none"),
    "continuity_wrap": ("model", "continuity_wrap", "none"),
    "continuity_corr_reset": ("continuity_corr_reset", "continuity_a", "none", "continuity_b"),
    "continuity_sys_reset": ("continuity_sys_reset", "continuity_a", "none", "continuity_b"),
    "drop_continuity": ("drop_continuity", "back_to_back_taps", "none"),
    "clock_missing_edge": ("clock_missing_edge", "arming_cold", "none"),
    "pps_width_period": ("pps_width_period", None, "none"),
    "arming_wrap": ("model", "arming_wrap", "none"),
}

# Spoiled input and the failure it must cause, in the smoke case unless a case is named
# A failure is a pattern that a line must match from its start, or a list of patterns that must each match
# some line.
RECORD_FAIL = r"FAIL record channel \d+ epoch \d+ arming \d+: "
NEGATIVE = [
    ("record", "smoke", "FAIL record channel"),
    ("record_cn0", "smoke", RECORD_FAIL + r"C/N0 "),
    ("record_residual", "smoke", RECORD_FAIL + r"phase residual "),
    ("record_slip", "smoke", RECORD_FAIL + r"flags \w+ \(expected \w+\) \[slip\]"),
    ("record_continuity", "smoke", RECORD_FAIL + r"flags \w+ \(expected \w+\) \[continuity lost\]"),
    ("record_range", "smoke", RECORD_FAIL + r"flags \w+ \(expected \w+\) \[C/N0 range\]"),
    ("check", "back_to_back_taps", [r"FAIL check \S+: record .* flags ", r"FAIL check \S+: record .* C/N0 ",
                                    r"FAIL check \S+: record .* peak tap ", r"FAIL check \S+: mean C/N0 "],
     "back_to_back_taps"),
    ("restart_continuity", "continuity_a", RECORD_FAIL + r"flags \w+ \(expected \w+\) \[continuity lost\]",
     "continuity_corr_reset"),
    ("drop_stall_off", "back_to_back_taps", "FAIL dropped records", "drop_continuity"),
    ("missing_edge_off", "arming_cold", "FAIL corr reset asserted", "clock_missing_edge"),
    ("pps_width_spoil", None, "FAIL write PPS_OUT_WIDTH, equal to the period, while enabled", "pps_width_period"),
    ("ring", "smoke", "FAIL ring channel"),
    ("expect", "smoke", "FAIL host.txt line"),
    ("latency", "smoke", "FAIL latency of channel"),
    ("frame", "smoke", "FAIL tx frame"),
    ("alignment", "smoke", "FAIL alignment"),
    ("missing", "no_such_case", "FAIL case files cannot be read"),
    ("sdram_refresh", None, "FAIL sdram: no AUTO REFRESH within", "capture_register"),
    ("sdram_active", None, "FAIL sdram: WRITE to bank", "capture_register"),
    ("statistics", "fe_statistics", "FAIL statistics block", "fe_statistics"),
    ("spi_word", None, "FAIL spi word", "fe_spi"),
    ("pps_stamp", None, "FAIL pps_in edge", "pps"),
    ("pps_pulse", None, "FAIL pps_out", "pps"),
    ("stats_minimum", None, "FAIL write STATS_INTERVAL = 1023", "pps"),
    ("capture_size", None, "FAIL after the CAPTURE_CONFIG write", "capture_wrap"),
    ("late_host", None, "FAIL late host: at most", "readout_late_host"),
    ("port_reset", "smoke", "FAIL port ", "reset_rx_alone"),
    ("bad_frame", "smoke", "FAIL frame with a bad FCS", "bad_frames"),
    ("no_force", "smoke", "FAIL read CAPTURE_STATUS while sdram is in reset", "reset_sdram_alone"),
    ("register_rules", None, "FAIL spoiled run: all", "corr_register_rules"),
    ("commit_rules", None, "FAIL spoiled run: all", "slot_commit_timing"),
]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
SPEED = re.compile(r"^tb_top: ([0-9.]+) us simulated in ([0-9.]+) s, ([0-9.]+) us per second")
print_lock = threading.Lock()
generate_locks = {}


def say(prefix, text):
    with print_lock:
        print(f"[{prefix}] {text}", flush=True)


def model_sources():
    return list((REPOSITORY / "model").glob("*.py"))


def generate(model_case, directory, prefix):
    """Write the model's case files unless they are newer than the model and the definition."""
    lock = generate_locks.setdefault(model_case, threading.Lock())
    with lock:
        summary = directory / "case.json"
        definition = REPOSITORY / "tests" / "cases" / f"{model_case}.json"
        inputs = model_sources() + ([definition] if definition.exists() else [])
        steps = [([sys.executable, "-m", "model.cases", model_case, "--out", str(directory)], summary)]

        # A case with a statistics plan also needs the statistics blocks
        if definition.exists() and "statistics" in json.loads(definition.read_text()):
            steps.append(([sys.executable, "-m", "model.statistics", model_case, "--case", str(directory)],
                          directory / "statistics.txt"))
        if all(product.exists() and all(product.stat().st_mtime >= path.stat().st_mtime for path in inputs)
               for _, product in steps):
            say(prefix, f"model case {model_case} is up to date in {directory}")
            return True
        say(prefix, f"generating model case {model_case}")
        started = time.monotonic()
        for command, _ in steps:
            result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True)
            if result.returncode != 0:
                for line in (result.stdout + result.stderr).splitlines()[-15:]:
                    say(prefix, line)
                say(prefix, f"FAIL the model cannot generate case {model_case}")
                return False
        say(prefix, f"model case {model_case} written in {time.monotonic() - started:.1f} s")
        return True


def run_case(name, options, inject=None, model_case=None):
    prefix = f"{name}" if inject is None else f"negative {inject}"
    scenario, default_case, drift, *second = CASES.get(name, ("model", name, "none"))
    model_case = model_case or default_case
    started = time.monotonic()
    outcome = {"name": prefix, "passed": 0, "failed": 0, "simulated": 0.0, "speed": 0.0, "lines": []}

    command = [str(options.binary), "--scenario", scenario, "--name", name, "--drift", drift,
               "--wall-limit", str(options.wall_limit)]
    if model_case is not None:
        directory = pathlib.Path(options.cases) / model_case
        if inject != "missing" and not generate(model_case, directory, prefix):
            outcome.update(result="FAIL", wall=time.monotonic() - started, failed=1)
            return outcome
        command += ["--case", str(directory)]
    for second_case in second:
        directory = pathlib.Path(options.cases) / second_case
        if not generate(second_case, directory, prefix):
            outcome.update(result="FAIL", wall=time.monotonic() - started, failed=1)
            return outcome
        command += ["--second-case", str(directory)]
    if inject is not None and inject != "missing":
        command += ["--inject", inject]

    log_path = pathlib.Path(options.logs) / f"{prefix.replace(' ', '_')}.log"
    log_path.parent.mkdir(parents=True, exist_ok=True)
    say(prefix, " ".join(command))
    summary = None
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=REPOSITORY, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, bufsize=1)
        try:
            for line in process.stdout:
                line = line.rstrip("\n")
                log.write(line + "\n")
                outcome["lines"].append(line)
                if (inject is None and not options.quiet) or line.startswith("FAIL") or SUMMARY.match(line):
                    say(prefix, line)
                match = SUMMARY.match(line)
                if match:
                    summary = (int(match.group(1)), int(match.group(2)))
                match = SPEED.match(line)
                if match:
                    outcome["simulated"] = float(match.group(1))
                    outcome["speed"] = float(match.group(3))
            code = process.wait(timeout=options.wall_limit + 120)
        except subprocess.TimeoutExpired:
            process.kill()
            code = -1
            say(prefix, "FAIL the testbench process did not end")
    outcome["wall"] = time.monotonic() - started
    outcome["code"] = code
    if summary is None:
        say(prefix, f"FAIL no closing line from the testbench (exit code {code})")
        outcome.update(result="FAIL", failed=max(1, outcome["failed"]))
        return outcome
    outcome["passed"], outcome["failed"] = summary
    outcome["closed"] = True
    good = code == 0 and summary[1] == 0 and summary[0] > 0
    outcome["result"] = "pass" if good else "FAIL"
    return outcome


def run_negative(inject, model_case, text, options, name="smoke"):
    outcome = run_case(name, options, inject=inject, model_case=model_case)
    patterns = [text] if isinstance(text, str) else text
    seen = [any(re.match(pattern, line) for line in outcome["lines"]) for pattern in patterns]
    failed_as_expected = outcome.get("code", 0) != 0 and all(seen)
    outcome["result"] = "pass" if failed_as_expected else "FAIL"
    for pattern, found in zip(patterns, seen):
        say(outcome["name"], f"{'fails as expected' if failed_as_expected else 'FAIL did not fail'} "
                             f"({pattern}{'' if found else ', no such line'})")
    return outcome


def listed_misses(path):
    """Top-level cases that tests/known_misses.tsv lists as misses, with their reasons."""
    misses = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 3 and fields[0] == "tb_case":
            misses[fields[1]] = fields[2]
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="case names: " + " ".join(CASES))
    parser.add_argument("--binary", required=True)
    parser.add_argument("--cases", dest="cases_directory", required=True, help="folder of generated model cases")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--wall-limit", type=float, default=3600.0, help="seconds per case")
    parser.add_argument("--negative", action="store_true", help="spoil each check's input once")
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("--misses", type=pathlib.Path, default=REPOSITORY / "tests" / "known_misses.tsv",
                        help="listed misses")
    options = parser.parse_args()
    options.cases = options.cases_directory

    if not pathlib.Path(options.binary).exists():
        print(f"FAIL testbench binary {options.binary} is missing, run make tb-build", flush=True)
        return 1
    unknown = [name for name in options.names if name not in CASES]
    if unknown:
        print(f"FAIL unknown cases: {' '.join(unknown)}", flush=True)
        return 1
    if not options.names and not options.negative:
        print("FAIL no case named", flush=True)
        return 1

    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        if options.negative:
            futures = [pool.submit(run_negative, *entry[:3], options, *entry[3:]) for entry in NEGATIVE]
        else:
            futures = [pool.submit(run_case, name, options) for name in options.names]
        outcomes = [future.result() for future in futures]

    # A listed miss that fails is reported and passes the run, one that passes is reported for removal
    # Only a run that reached its closing line and failed nothing but record property checks counts as
    # the listed miss, so a crash, a time-out or a failed bit-exact compare still fails the run.
    misses = listed_misses(options.misses) if not options.negative else {}
    for outcome in outcomes:
        reason = misses.get(outcome["name"])
        if reason is None:
            continue
        failures = [line for line in outcome["lines"] if line.startswith("FAIL")]
        if outcome["result"] == "pass":
            print(f"{outcome['name']}: passed, although tests/known_misses.tsv lists it; remove the listed miss",
                  flush=True)
        elif outcome.get("closed") and failures and all(line.startswith("FAIL check ") for line in failures):
            outcome["result"] = "MISSED"
            print(f"{outcome['name']}: MISSED, listed ({reason})", flush=True)
        else:
            print(f"{outcome['name']}: FAIL beyond its listed miss, which covers record property checks only",
                  flush=True)

    print("\ncase                          result  passed  failed  simulated ms  wall s  us/s", flush=True)
    for outcome in outcomes:
        print(f"{outcome['name']:<29} {outcome['result']:<7} {outcome['passed']:>6}  {outcome['failed']:>6}  "
              f"{outcome['simulated'] / 1000:>12.2f}  {outcome['wall']:>6.0f}  {outcome['speed']:>5.0f}", flush=True)
    failures = sum(outcome["result"] not in ("pass", "MISSED") for outcome in outcomes)
    missed = sum(outcome["result"] == "MISSED" for outcome in outcomes)
    passed = len(outcomes) - failures - missed
    print(f"{passed} cases passed, {missed} listed misses, {failures} failed in {time.monotonic() - started:.0f} s",
          flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
