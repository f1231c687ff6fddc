#!/usr/bin/env python3
# Predictor side unit tests

import argparse
import re
import sys
import time
from pathlib import Path

import capture_check
import predictor_check
import simulation
from simulation import BUILD, TESTBENCH, design_files, run, say, simulate, verdict, verilate

def ca_code_test(corrupt):
    """Every PRN's code against the model, and its first ten chips against the table."""
    predictor_check.add_model_path()  # model package on the path
    from model.ca_code import ca_code

    binary = verilate("ca_code", "ca_code_tb", design_files() + [TESTBENCH / "ca_code_tb.sv"])
    directory = BUILD / ("ca_code_bad" if corrupt else "ca_code")
    directory.mkdir(parents=True, exist_ok=True)
    chips = directory / "chips.txt"
    lines = simulate(binary, [f"+chips={chips}"] + (["+corrupt"] if corrupt else []), directory)
    passed = verdict(lines, "ca_code")
    compared = 0
    for line in chips.read_text().splitlines():
        prn, bits = line.split()
        if bits != "".join(str(chip) for chip in ca_code(int(prn))):
            say(f"  PRN {prn} differs from the model's code")
            passed = False
        compared += 1
    if compared != 32:
        say(f"  {compared} PRNs in the chip file, 32 expected")
        passed = False
    say(f"  {compared} codes of 1023 chips compared with the model")
    return passed


# First sample count of the run near the wrap, so that armings checked before the wrap load after it
WRAP_START = (1 << 48) - 200


def registers_test(corrupt, start=None):
    sources = design_files() + [TESTBENCH / "corr_a_harness.sv", TESTBENCH / "registers_tb.sv"]
    binary = verilate("registers", "registers_tb", sources)
    name = "registers" if start is None else "registers_wrap"
    directory = BUILD / (f"{name}_bad" if corrupt else name)
    directory.mkdir(parents=True, exist_ok=True)
    arguments = (["+corrupt"] if corrupt else []) + ([] if start is None else [f"+sample_count_start={start}"])
    lines = simulate(binary, arguments, directory)
    for line in lines:
        if line.startswith(("armings", "updates:", "sample count starts")):
            say(f"  {line}")
    return verdict(lines, name)


# Code rate range of a set, and the rates committed on both sides of it
CODE_RATE_LOWEST = 268_422_034
CODE_RATE_HIGHEST = 268_448_878
CODE_RATES = (0, CODE_RATE_LOWEST - 1, CODE_RATE_LOWEST, 1 << 28, CODE_RATE_HIGHEST, CODE_RATE_HIGHEST + 1,
              (1 << 32) - 1)
COMMIT_KINDS = ("arming", "update", "unarmed update")
COMMIT_LINE = re.compile(r"commit (arming|update|unarmed update) (\d+): bus status (\d), "
                         r"SET_STATUS ([0-9a-f]{8}) then ([0-9a-f]{8}), (inside|outside) range$")


def code_rate_commits(lines):
    """Every kind of commit at every rate exactly once, refused (5) outside the range and ok (0) inside."""
    passed = True
    seen = set()
    for line in lines:
        if not line.startswith("commit"):
            continue
        say(f"  {line}")
        match = COMMIT_LINE.match(line)
        if not match:
            say(f"  unparsed commit line: {line}")
            passed = False
            continue
        kind, rate, status = match.group(1), int(match.group(2)), int(match.group(3))
        inside = CODE_RATE_LOWEST <= rate <= CODE_RATE_HIGHEST
        if status != (0 if inside else 5) or match.group(6) != ("inside" if inside else "outside"):
            say(f"  {kind} at {rate} gets bus status {status}")
            passed = False
        if (kind, rate) in seen:
            say(f"  {kind} at {rate} committed twice")
            passed = False
        seen.add((kind, rate))
    missing = {(kind, rate) for kind in COMMIT_KINDS for rate in CODE_RATES} - seen
    if missing:
        say(f"  {len(missing)} commits missing from the log")
        passed = False
    return passed


def code_rate_run(simulator, check, arguments):
    """Build and run the code rate testbench once. Returns True when both verdicts pass."""
    sources = design_files() + [TESTBENCH / "code_rate_tb.sv"]
    name = f"code_rate_{simulator}" + ("" if check else "_unchecked")
    say(f"{name}: {' '.join(arguments) or 'no plusargs'}")
    if simulator == "verilator":
        binary = verilate(name, "code_rate_tb", sources, {"CHECK_CODE_RATE": check})
        directory = BUILD / name / ("corrupt" if arguments else "run")
        directory.mkdir(parents=True, exist_ok=True)
        lines = simulate(binary, arguments, directory)
    else:
        directory = BUILD / name
        directory.mkdir(parents=True, exist_ok=True)
        compiled = directory / "code_rate_tb.vvp"
        say(f"building {name} with Icarus")
        run(["iverilog", "-g2012", "-s", "code_rate_tb", "-P", f"code_rate_tb.CHECK_CODE_RATE={check}",
             "-o", str(compiled)] + [str(path) for path in sources], directory, 600, directory / "iverilog.log")
        directory = directory / ("corrupt" if arguments else "run")
        directory.mkdir(parents=True, exist_ok=True)
        lines = simulate("vvp", ["-n", str(compiled)] + arguments, directory)
    commits_passed = code_rate_commits(lines)
    return verdict(lines, name) and commits_passed


def code_rate_test(corrupt):
    """Commits on both sides of the code rate range under Verilator and Icarus.

    The bad inputs are the register slave built without the range check, and +corrupt, which expects
    an update at 268,448,879 to be accepted. The negative run is caught only when every bad run fails.
    """
    simulators = ("verilator", "icarus")
    if not corrupt:
        return all([code_rate_run(simulator, 1, []) for simulator in simulators])
    outcomes = [code_rate_run(simulator, check, arguments)
                for simulator in simulators for check, arguments in ((0, []), (1, ["+corrupt"]))]
    return any(outcomes)


TESTS = {
    "ca_code": ca_code_test,
    "registers": registers_test,
    "registers_wrap": lambda corrupt: registers_test(corrupt, WRAP_START),
    "code_rate": code_rate_test,
    **{f"capture_{case}": (lambda case: lambda corrupt: capture_check.run_case(case, corrupt))(case)
       for case in capture_check.CASES},
    "predictor_main": lambda corrupt: predictor_check.run_scenario(predictor_check.main_scenario(), corrupt),
    "predictor_wrap": lambda corrupt: predictor_check.run_scenario(predictor_check.wrap_scenario(), corrupt),
    "predictor_four_state": predictor_check.run_four_state,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", help="tests to run, all by default")
    parser.add_argument("--no-negative", action="store_true", help="skip the runs on bad inputs")
    parser.add_argument("--build", type=Path, help="build folder, build/corr_a by default")
    arguments = parser.parse_args()

    # Rebind the build folder in every module, because each one imports it by value
    if arguments.build:
        for module in (simulation, capture_check, predictor_check, sys.modules[__name__]):
            module.BUILD = arguments.build.resolve()

    names = arguments.tests or list(TESTS)
    unknown = [name for name in names if name not in TESTS]
    if unknown:
        parser.error(f"unknown tests: {', '.join(unknown)}")

    started = time.monotonic()
    failed = []
    for name in names:
        say(f"=== {name}")
        try:
            passed = TESTS[name](False)
        except Exception as error:
            say(f"  error: {error}")
            passed = False
        say(f"{'PASS' if passed else 'FAIL'} {name}")
        if not passed:
            failed.append(name)
        if arguments.no_negative:
            continue

        # The same check on a bad input must fail
        say(f"=== {name} on a bad input")
        try:
            caught = not TESTS[name](True)
        except Exception as error:
            say(f"  error: {error}")
            caught = False
        say(f"{'PASS' if caught else 'FAIL'} {name} fails on a bad input")
        if not caught:
            failed.append(f"{name} negative")

    say(f"{len(names)} tests, {len(failed)} failed, {time.monotonic() - started:.0f} s")
    for name in failed:
        say(f"  failed: {name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
