#!/usr/bin/env python3
# Resets on the global clock network

import argparse
import json
import sys

from netlist_json import top_module

# nextpnr promotes only clock nets to the global network, so every flip-flop reset input of these nets is
# moved behind a DCCA of its own. The net keeps its other loads (LUT inputs), which a global line cannot
# reach in this device.
NETS = ["core.rst_corr"]


def promote(module, name):
    net = module["netnames"].get(name)
    if net is None or len(net["bits"]) != 1 or not isinstance(net["bits"][0], int):
        raise ValueError(f"no one-bit net {name}")
    bit = net["bits"][0]
    highest = max(bit for entry in module["netnames"].values() for bit in entry["bits"] if isinstance(bit, int))
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            highest = max([highest] + [bit for bit in bits if isinstance(bit, int)])
    buffered = highest + 1

    # Move the reset inputs of every flip-flop
    moved = 0
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF" and cell["connections"].get("LSR") == [bit]:
            cell["connections"]["LSR"] = [buffered]
            moved += 1
    if moved == 0:
        raise ValueError(f"net {name} drives no flip-flop reset input")

    # Insert the buffer
    label = name.replace(".", "_")
    module["cells"][f"global_reset_{label}"] = {
        "hide_name": 0,
        "type": "DCCA",
        "parameters": {},
        "attributes": {},
        "port_directions": {"CLKI": "input", "CE": "input", "CLKO": "output"},
        "connections": {"CLKI": [bit], "CE": ["1"], "CLKO": [buffered]},
    }
    module["netnames"][f"{name}_global"] = {"hide_name": 0, "bits": [buffered], "attributes": {}}
    return moved


def main():
    parser = argparse.ArgumentParser(description="Put flip-flop reset inputs of named nets on global lines.")
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    args = parser.parse_args()

    print(f"global_resets: reading {args.netlist_in}", flush=True)
    with open(args.netlist_in) as handle:
        design = json.load(handle)
    try:
        module = top_module(design)
        for name in NETS:
            moved = promote(module, name)
            print(f"global_resets: {name}, {moved} flip-flop reset inputs moved behind a DCCA")
    except (KeyError, ValueError) as error:
        print(f"global_resets: FAIL: {error}")
        return 1

    with open(args.netlist_out, "w") as handle:
        json.dump(design, handle)
    print(f"global_resets: wrote {args.netlist_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
