#!/usr/bin/env python3
# Place-and-route report summary

import json
import os
import sys

SHOWN = ["TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA", "TRELLIS_COMB", "TRELLIS_FF",
         "DP16KD", "MULT18X18D"]


def main():
    if len(sys.argv) != 2:
        print("usage: pnr_report.py REPORT_JSON")
        return 2
    path = sys.argv[1]
    print(f"pnr_report: reading {path}", flush=True)
    if not os.path.isfile(path):
        print(f"ERROR: {path} is missing")
        return 2
    try:
        with open(path) as handle:
            report = json.load(handle)
        utilization = report["utilization"]
        clocks = report["fmax"]
    except (json.JSONDecodeError, KeyError) as error:
        print(f"ERROR: {path} cannot be read: {error}")
        return 2
    if not clocks:
        print(f"ERROR: {path} has no clock section")
        return 2

    # Utilization
    print(f"{'Resource':<14} {'Used':>7} {'Available':>10}")
    for resource in SHOWN:
        entry = utilization.get(resource)
        if entry is None:
            print(f"ERROR: {path} has no utilization entry for {resource}")
            return 2
        print(f"{resource:<14} {entry['used']:>7} {entry['available']:>10}")

    # Clocks
    failed = 0
    print(f"{'Clock':<34} {'Target MHz':>10} {'Achieved MHz':>13}  Result")
    for name, entry in sorted(clocks.items()):
        passed = entry["achieved"] >= entry["constraint"]
        failed += not passed
        print(f"{name:<34} {entry['constraint']:>10.3f} {entry['achieved']:>13.2f}  {'pass' if passed else 'FAIL'}")

    # Leave the verdict to timing_check.py, which knows the listed misses
    if failed:
        print(f"pnr_report: {failed} clocks below their target, see timing_check.py for the verdict")
    else:
        print(f"pnr_report: {len(clocks)} clocks meet their target")
    return 0


if __name__ == "__main__":
    sys.exit(main())
