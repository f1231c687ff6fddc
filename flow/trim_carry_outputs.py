#!/usr/bin/env python3
# Unused carry outputs

import argparse
import json
import sys

from netlist_json import count_loads, top_module


def trim(module):
    # Count the loads of every net bit
    loads = count_loads(module)

    # Disconnect every carry output that nothing reads
    carries = 0
    trimmed = 0
    for cell in module["cells"].values():
        if cell["type"] != "CCU2C":
            continue
        carries += 1
        bits = cell["connections"].get("COUT", [])
        if len(bits) == 1 and isinstance(bits[0], int) and loads[bits[0]] == 0:
            cell["connections"]["COUT"] = ["x"]
            trimmed += 1
    return carries, trimmed


def main():
    parser = argparse.ArgumentParser(description="Disconnect carry outputs that drive no load.")
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    args = parser.parse_args()

    print(f"trim_carry_outputs: reading {args.netlist_in}", flush=True)
    with open(args.netlist_in) as handle:
        design = json.load(handle)
    try:
        module = top_module(design)
    except (KeyError, ValueError) as error:
        print(f"trim_carry_outputs: FAIL: {error}")
        return 1

    carries, trimmed = trim(module)
    if carries == 0:
        print("trim_carry_outputs: FAIL: the netlist has no CCU2C cells")
        return 1
    print(f"trim_carry_outputs: {trimmed} of {carries} CCU2C carry outputs drive nothing and were disconnected")

    with open(args.netlist_out, "w") as handle:
        json.dump(design, handle)
    print(f"trim_carry_outputs: wrote {args.netlist_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
