#!/usr/bin/env python3
# Route a side seed, whose only allowed failure is a missed clock target

import argparse
import re
import subprocess
import sys
from pathlib import Path

TIMING_ERROR = re.compile(r"^ERROR: Max frequency for clock .+: [\d.]+ MHz \(FAIL at [\d.]+ MHz\)$")


def main():
    parser = argparse.ArgumentParser(description="Run nextpnr for a side seed and accept a timing miss only.")
    parser.add_argument("--log", required=True, help="the log that nextpnr writes with -l")
    parser.add_argument("--report", required=True, help="the report that nextpnr writes with --report")
    arguments, command = parser.parse_known_args()
    if command and command[0] == "--":
        command = command[1:]
    if not command:
        print("seed_route: no command given")
        return 2

    result = subprocess.run(command)
    if result.returncode == 0:
        print("seed_route: routed, every clock target met")
        return 0

    # Accept the exit only when nextpnr stopped on clock targets and wrote its report
    log = Path(arguments.log)
    if not log.is_file():
        print(f"seed_route: FAIL (exit {result.returncode}), no log {log}")
        return result.returncode
    errors = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.startswith("ERROR:")]
    other = [line for line in errors if not TIMING_ERROR.match(line)]
    if not errors or other:
        print(f"seed_route: FAIL (exit {result.returncode}): {(other or ['no error line in the log'])[0]}")
        return result.returncode
    if not Path(arguments.report).is_file():
        print(f"seed_route: FAIL (exit {result.returncode}), no report {arguments.report}")
        return result.returncode
    for line in errors:
        print(f"seed_route: {line[7:]}")
    print("seed_route: routed, clock targets missed on this seed and reported")
    return 0


if __name__ == "__main__":
    sys.exit(main())
