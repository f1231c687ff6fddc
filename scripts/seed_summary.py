#!/usr/bin/env python3
# Committed seed and side seeds against the clock plan and the hold check

import argparse
import json
import re
import sys
from pathlib import Path

from timing_check import TARGETS

# Clocks that every routed report must hold
# tx90 drives only output DDR cells, so nextpnr reports no same-clock path for it.
REQUIRED = [name for _pattern, name, _target in TARGETS if name != "tx90"]


def seed_result(report_path, hold_path):
    """Clock figures, hold verdict and misses of one routed seed."""
    report = json.loads(Path(report_path).read_text())
    clocks = {}
    for net, figures in report["fmax"].items():
        domain = next(((name, target) for pattern, name, target in TARGETS if re.search(pattern, net)), None)
        if domain is None:
            raise ValueError(f"clock net {net} has no target in the clock plan")
        clocks[domain[0]] = (figures["achieved"], domain[1])
    absent = [name for name in REQUIRED if name not in clocks]
    if absent:
        raise ValueError(f"{report_path} has no figure for {' '.join(absent)}")
    verdicts = re.findall(r"^Result: (PASS|FAIL)", Path(hold_path).read_text(), re.MULTILINE)
    if len(verdicts) != 1:
        raise ValueError(f"{hold_path} has {len(verdicts)} result lines, expected one")
    missed = [name for name, (achieved, target) in clocks.items() if achieved < target]
    if verdicts[0] != "PASS":
        missed.append("hold")
    return clocks, missed


def main():
    parser = argparse.ArgumentParser(description="Require the committed seed and one side seed to meet the plan.")
    parser.add_argument("--committed", nargs=3, metavar=("SEED", "REPORT", "HOLD"), required=True)
    parser.add_argument("--side", nargs=3, metavar=("SEED", "REPORT", "HOLD"), action="append", default=[])
    parser.add_argument("--markdown", help="write the seed table here")
    arguments = parser.parse_args()

    if len(arguments.side) < 3:
        print(f"seeds: FAIL {len(arguments.side)} side seeds given, three are required")
        return 2
    rows = []
    try:
        for role, (seed, report, hold) in [("committed", arguments.committed)] + [("side", s) for s in arguments.side]:
            clocks, missed = seed_result(report, hold)
            rows.append((role, seed, clocks, missed))
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"seeds: FAIL cannot read a seed's results: {error}")
        return 2

    names = [name for _pattern, name, _target in TARGETS if any(name in row[2] for row in rows)]
    for role, seed, clocks, missed in rows:
        figures = ", ".join(f"{name} {clocks[name][0]:.2f}" for name in names if name in clocks)
        verdict = "met" if not missed else "MISSED " + " ".join(missed)
        print(f"seeds: {role} seed {seed}: {figures} MHz, {verdict}")

    committed_met = not rows[0][3]
    side_met = [row[1] for row in rows[1:] if not row[3]]
    if arguments.markdown:
        with open(arguments.markdown, "w") as handle:
            handle.write("| Seed | Role | " + " | ".join(f"{name} (MHz)" for name in names) + " | Result |\n")
            handle.write("|---|---|" + "---|" * len(names) + "---|\n")
            for role, seed, clocks, missed in rows:
                cells = " | ".join(f"{clocks[name][0]:.2f}" if name in clocks else "" for name in names)
                result = "met" if not missed else "missed: " + ", ".join(missed)
                handle.write(f"| {seed} | {role} | {cells} | {result} |\n")
    if not committed_met:
        print(f"seeds: FAIL the committed seed misses {' '.join(rows[0][3])}")
        return 1
    if not side_met:
        print("seeds: FAIL no side seed meets every clock and hold")
        return 1
    print(f"seeds: passed, the committed seed and side seed(s) {' '.join(side_met)} meet every clock and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
