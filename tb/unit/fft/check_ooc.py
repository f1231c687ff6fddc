#!/usr/bin/env python3
"""Check the out-of-context fft512 run: multipliers, block RAMs and the routed clock frequency."""

import argparse
import json
import pathlib
import re
import sys


def cell_counts(stat_path):
    counts = {}
    for line in stat_path.read_text().splitlines():
        match = re.match(r"^\s+(\d+)\s+([A-Z][A-Z0-9_]+)$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("--freq", type=float, default=167.0, help="required MHz")
    parser.add_argument("--multipliers", type=int, default=16, help="required MULT18X18D count")
    parser.add_argument("--block-rams", type=int, default=3, help="largest DP16KD count allowed")
    arguments = parser.parse_args()

    failures = []
    counts = cell_counts(arguments.build / "stat.txt")
    if not counts:
        sys.exit("check_ooc: no cell counts in stat.txt")
    multipliers = counts.get("MULT18X18D", 0)
    block_rams = counts.get("DP16KD", 0)
    print(f"check_ooc: {multipliers} MULT18X18D (required {arguments.multipliers}), "
          f"{block_rams} DP16KD (at most {arguments.block_rams})")
    if multipliers != arguments.multipliers:
        failures.append("multiplier count")
    if block_rams > arguments.block_rams:
        failures.append("block RAM count")

    report = json.loads((arguments.build / "report.json").read_text())
    clocks = report.get("fmax", {})
    if "clk" not in clocks:
        sys.exit("check_ooc: clk is missing from the timing report")
    achieved = clocks["clk"]["achieved"]
    print(f"check_ooc: clk routed at {achieved:.1f} MHz (required {arguments.freq:.1f} MHz)")
    if achieved < arguments.freq:
        failures.append("clock frequency")

    if failures:
        print("check_ooc: FAIL " + ", ".join(failures))
        return 1
    print("check_ooc: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
