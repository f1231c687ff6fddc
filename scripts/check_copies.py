#!/usr/bin/env python3
# Kept register copies in the synthesized netlist

import argparse
import json
import os
import sys

# Flip-flops kept as copies to bound fan-out, per source file of their always_ff block or per
# hierarchy prefix of their name
# A flattened flip-flop takes its name from a net that it drives, which may belong to the unit that
# reads it, so copies made in one unit for another are counted by source file. The capture keeps its
# phase and running flag with their copies for the predictor groups, the engines, the blanking, the
# statistics, the register slave and the status output (4 + 52), and copies of the sample count for
# the register slave and of the sample word for the statistics (48 + 16). Each estimator's
# post-processing keeps the CORDIC's start and the copy that loads its operands, and two copies of the
# capture strobe (4 x 4). Each history
# ring keeps a copy of its read address and RAM select for each group of four RAMs (4 x 5 x 14).
EXPECTED = {
    "rtl/corr/correlator_engine.sv": 1150,
    "rtl/corr/predictor_bank.sv": 51,
    "rtl/corr/sample_capture.sv": 120,
    "rtl/est/estimator_post.sv": 16,
    "rtl/corr/history_rings.sv": 280,
}


def source_files(cell):
    """Source files named in a cell's src attribute."""
    return [part.rsplit(":", 1)[0] for part in cell.get("attributes", {}).get("src", "").split("|") if part]


def belongs(name, cell, key):
    if key.endswith(".sv"):
        return any(path == key or path.endswith("/" + key) for path in source_files(cell))
    return name.startswith(key)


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
    # Reset synchronizers are kept too, so that two beside different loads are never merged, and their
    # source names the unit that holds them, so they are left out here.
    found = dict.fromkeys(EXPECTED, 0)
    for name, cell in modules["aniseed_top"]["cells"].items():
        if cell["type"] != "TRELLIS_FF" or "keep" not in cell.get("attributes", {}):
            continue
        if any(path.endswith("rtl/common/reset_sync.sv") for path in source_files(cell)):
            continue
        # Count each copy once, for the first key that it matches
        # A cell's src names every file of its instance path, so a unit's children come before it.
        for key in EXPECTED:
            if belongs(name, cell, key):
                found[key] += 1
                break

    faults = 0
    for key, expected in EXPECTED.items():
        verdict = "ok" if found[key] == expected else "FAIL"
        faults += found[key] != expected
        print(f"check_copies: {key} {found[key]} kept flip-flops, expected {expected}: {verdict}")
    if faults:
        print("check_copies: register copies were merged or added, see the README known issues")
        return 1
    print("check_copies: every register copy is kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
