#!/usr/bin/env python3
# Kept register copies in the synthesized netlist

import argparse
import json
import os
import sys

# Flip-flops kept as copies to bound fan-out, per hierarchy prefix
EXPECTED = {
    "core.corr.correlators.engines[": 1150,
    "core.corr.predictors.": 51,
}


def main():
    parser = argparse.ArgumentParser(description="Count the kept register copies of the synthesized netlist.")
    parser.add_argument("netlist", help="Yosys JSON netlist of aniseed_top")
    arguments = parser.parse_args()

    print(f"check_copies: reading {arguments.netlist}", flush=True)
    if not os.path.isfile(arguments.netlist):
        print(f"ERROR: {arguments.netlist} is missing")
        return 2
    with open(arguments.netlist) as handle:
        modules = json.load(handle).get("modules", {})
    if "aniseed_top" not in modules:
        print(f"ERROR: {arguments.netlist} has no aniseed_top module")
        return 2

    # Count flip-flops that carry the keep attribute
    found = dict.fromkeys(EXPECTED, 0)
    for name, cell in modules["aniseed_top"]["cells"].items():
        if cell["type"] != "TRELLIS_FF" or "keep" not in cell.get("attributes", {}):
            continue
        for prefix in EXPECTED:
            if name.startswith(prefix):
                found[prefix] += 1

    faults = 0
    for prefix, expected in EXPECTED.items():
        verdict = "ok" if found[prefix] == expected else "FAIL"
        faults += found[prefix] != expected
        print(f"check_copies: {prefix}* {found[prefix]} kept flip-flops, expected {expected}: {verdict}")
    if faults:
        print("check_copies: register copies were merged or added, see the README known issues")
        return 1
    print("check_copies: every register copy is kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
