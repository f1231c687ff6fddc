#!/usr/bin/env python3
# Route a seed, stop a stalled route, and accept a missed clock target on a side seed only

import argparse
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

TIMING_ERROR = re.compile(r"^ERROR: Max frequency for clock .+: [\d.]+ MHz \(FAIL at [\d.]+ MHz\)$")
ITERATION = re.compile(r"iter=(\d+) wires=\d+ overused=(\d+)(?: overuse=\d+)?(?: tmgfail=(\d+))?")

# Iterations without a new lowest overuse before a route counts as stalled
# Converged routes of 6acce4a set a new lowest overuse at least every 26 iterations, and the routes
# that never converged set none after iteration 54 to 117 while their overuse grew again.
STALL_ITERATIONS = 60


def progress(log):
    """Lowest overuse, its iteration and the last iteration of the router lines so far.

    Once no wire is overused, the ripup still routes the arcs below their slack, so at an overuse of 0
    a new lowest count of those arcs is progress too.
    """
    lowest = lowest_at = last = None
    lowest_failing = None
    if log.is_file():
        for iteration, overused, failing in ITERATION.findall(log.read_text(errors="replace")):
            iteration, overused = int(iteration), int(overused)
            failing = int(failing) if failing else None
            if lowest is None or overused < lowest:
                lowest, lowest_at, lowest_failing = overused, iteration, failing
            elif overused == 0 and failing is not None and (lowest_failing is None or failing < lowest_failing):
                lowest_at, lowest_failing = iteration, failing
            last = iteration
    return lowest, lowest_at, last


def route(command, log, stall, poll):
    """Run the router, or stop it when its overuse stalls; return the exit code or None."""
    process = subprocess.Popen(command, start_new_session=True)

    # Take the router down with this script, since it runs in a session of its own
    def stop(number, _frame):
        os.killpg(process.pid, signal.SIGTERM)
        sys.exit(128 + number)

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)
    while True:
        try:
            return process.wait(timeout=poll)
        except subprocess.TimeoutExpired:
            pass
        lowest, lowest_at, last = progress(log)
        if lowest is not None and last - lowest_at >= stall:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            print(f"seed_route: FAIL stalled, lowest {lowest} overused wires at iteration {lowest_at}, "
                  f"none lower in {last - lowest_at} iterations, stopped at iteration {last}")
            return None


def main():
    parser = argparse.ArgumentParser(description="Run nextpnr's route of one seed and judge how it ended.")
    parser.add_argument("--log", required=True, help="the log that nextpnr writes with -l")
    parser.add_argument("--report", required=True, help="the report that nextpnr writes with --report")
    parser.add_argument("--committed", action="store_true", help="accept no error, not even a missed target")
    parser.add_argument("--stall", type=int, default=STALL_ITERATIONS,
                        help="iterations without a new lowest overuse that stop the route (%(default)s)")
    parser.add_argument("--poll", type=float, default=10.0, help="seconds between two reads of the log")
    arguments, command = parser.parse_known_args()
    if command and command[0] == "--":
        command = command[1:]
    if not command:
        print("seed_route: no command given")
        return 2

    # Start from no log, so that an old one is never read as this route's progress
    log = Path(arguments.log)
    if log.exists():
        log.unlink()
    code = route(command, log, arguments.stall, arguments.poll)
    if code is None:
        return 3
    if code == 0:
        print("seed_route: routed, every clock target met")
        return 0
    if arguments.committed:
        print(f"seed_route: FAIL (exit {code}) on the committed seed")
        return code

    # Accept the exit only when nextpnr stopped on clock targets and wrote its report
    if not log.is_file():
        print(f"seed_route: FAIL (exit {code}), no log {log}")
        return code
    errors = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.startswith("ERROR:")]
    other = [line for line in errors if not TIMING_ERROR.match(line)]
    if not errors or other:
        print(f"seed_route: FAIL (exit {code}): {(other or ['no error line in the log'])[0]}")
        return code
    if not Path(arguments.report).is_file():
        print(f"seed_route: FAIL (exit {code}), no report {arguments.report}")
        return code
    for line in errors:
        print(f"seed_route: {line[7:]}")
    print("seed_route: routed, clock targets missed on this seed and reported")
    return 0


if __name__ == "__main__":
    sys.exit(main())
