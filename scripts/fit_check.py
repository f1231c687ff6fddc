#!/usr/bin/env python3
# Packed utilization against the device

import argparse
import json
import os
import sys

CHECKED = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "DCCA",
           "TRELLIS_IO", "IOLOGIC", "SIOLOGIC"]


def main():
    parser = argparse.ArgumentParser(description="Check that the packed design fits the device.")
    parser.add_argument("report", help="nextpnr --report file written with --pack-only")
    parser.add_argument("--markdown", help="write the table here as well")
    arguments = parser.parse_args()

    print(f"fit_check: reading {arguments.report}", flush=True)
    if not os.path.isfile(arguments.report):
        print(f"ERROR: {arguments.report} is missing")
        return 2
    try:
        with open(arguments.report) as handle:
            utilization = json.load(handle)["utilization"]
    except (json.JSONDecodeError, KeyError) as error:
        print(f"ERROR: {arguments.report} cannot be read: {error}")
        return 2

    # Compare every resource with the device
    over = 0
    rows = ["| Resource | Used | Available | Share |", "|---|---|---|---|"]
    for resource in CHECKED:
        entry = utilization.get(resource)
        if entry is None or "used" not in entry or "available" not in entry:
            print(f"ERROR: {arguments.report} has no utilization entry for {resource}")
            return 2
        used, available = entry["used"], entry["available"]
        share = 100.0 * used / available if available else float("inf")
        verdict = "fits" if used <= available else "OVER"
        over += used > available
        print(f"{resource:<14} {used:>7} {available:>9} {share:>6.1f} %  {verdict}")
        rows.append(f"| {resource} | {used:,} | {available:,} | {share:.1f} % |")

    if arguments.markdown:
        with open(arguments.markdown, "w") as handle:
            handle.write("\n".join(rows) + "\n")
    if over:
        print(f"fit_check: {over} resources exceed the device")
        return 1
    print(f"fit_check: {len(CHECKED)} resources fit the device")
    return 0


if __name__ == "__main__":
    sys.exit(main())
