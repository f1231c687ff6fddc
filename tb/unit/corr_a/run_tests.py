#!/usr/bin/env python3
# Predictor side unit tests

import argparse
import sys
import time

import capture_check
import predictor_check
from simulation import BUILD, TESTBENCH, design_files, say, simulate, verdict, verilate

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


def registers_test(corrupt):
    sources = design_files() + [TESTBENCH / "corr_a_harness.sv", TESTBENCH / "registers_tb.sv"]
    binary = verilate("registers", "registers_tb", sources)
    directory = BUILD / ("registers_bad" if corrupt else "registers")
    directory.mkdir(parents=True, exist_ok=True)
    lines = simulate(binary, ["+corrupt"] if corrupt else [], directory)
    for line in lines:
        if line.startswith("armings:") or line.startswith("updates:"):
            say(f"  {line}")
    return verdict(lines, "registers")


TESTS = {
    "ca_code": ca_code_test,
    "registers": registers_test,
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
    arguments = parser.parse_args()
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
