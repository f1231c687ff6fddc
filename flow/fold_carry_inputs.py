#!/usr/bin/env python3
# Carry inputs folded into their chains

import argparse
import json
import sys
from collections import Counter

from netlist_json import count_loads, top_module

PARAMETERS = ("INIT", "INJECT1_")

KINDS = {
    "folded": "constant 0, last half free, folded",
    "full": "constant 0, last half used",
    "tapped": "constant 0, carry read inside the chain",
    "one": "constant 1",
    "logic": "carry input from logic",
    "open": "carry input unconnected",
}


def net_bit(cell, port):
    bits = cell["connections"].get(port, ["x"])
    if len(bits) != 1:
        raise ValueError(f"CCU2C port {port} has {len(bits)} bits")
    return bits[0]


def find_chains(carries):
    # Link every carry output to the carry input that it drives
    drivers = {}
    for name, cell in carries.items():
        bit = net_bit(cell, "COUT")
        if isinstance(bit, int):
            drivers[bit] = name
    following = {}
    heads = []
    for name, cell in carries.items():
        bit = net_bit(cell, "CIN")
        if isinstance(bit, int) and bit in drivers:
            previous = drivers[bit]
            if previous in following:
                raise ValueError(f"carry output of {previous} drives more than one carry input")
            following[previous] = name
        else:
            heads.append(name)

    # Walk each chain from its head
    chains = []
    for head in heads:
        chain = [head]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        chains.append(chain)
    if sum(len(chain) for chain in chains) != len(carries):
        raise ValueError("carry cells form a loop")
    return chains


def classify(chain, carries, loads):
    head = net_bit(carries[chain[0]], "CIN")
    if isinstance(head, int):
        return "logic"
    if head in ("x", "z"):
        return "open"
    if head == "1":
        return "one"
    if head != "0":
        raise ValueError(f"unexpected carry input {head!r} of {chain[0]}")

    # A carry output read inside the chain would move to another half
    for name in chain[:-1]:
        if loads[net_bit(carries[name], "COUT")] != 1:
            return "tapped"

    last = carries[chain[-1]]
    for port in ("S1", "COUT"):
        bit = net_bit(last, port)
        if isinstance(bit, int) and loads[bit] > 0:
            return "full"
    return "folded"


def take_half(cell, half):
    ports = {port: cell["connections"].get(f"{port}{half}", ["x"]) for port in "ABCDS"}
    parameters = {name: cell["parameters"].get(f"{name}{half}") for name in PARAMETERS}
    return ports, parameters


def put_half(cell, half, ports, parameters):
    for port, bits in ports.items():
        cell["connections"][f"{port}{half}"] = bits
    for name, value in parameters.items():
        if value is None:
            cell["parameters"].pop(f"{name}{half}", None)
        else:
            cell["parameters"][f"{name}{half}"] = value


# nextpnr puts a feed-in CCU2C in front of every chain whose first carry input is connected to anything but
# a carry output, constants included. A chain with a constant 0 carry input and a free last half is moved
# up by one half instead, behind a half whose LUT is 0. That half passes on a carry of 0 whatever comes in
# on the slice carry, so the chain keeps its length and needs no feed-in.
def fold(chain, carries):
    cells = [carries[name] for name in chain]
    halves = [take_half(cell, half) for cell in cells for half in (0, 1)]

    # Move every used half up by one place behind the generator
    generator = ({port: ["x"] for port in "ABCDS"}, {"INIT": "0" * 16, "INJECT1_": "NO"})
    shifted = [generator] + halves[:-1]
    for index, (ports, parameters) in enumerate(shifted):
        put_half(cells[index // 2], index % 2, ports, parameters)

    cells[0]["connections"]["CIN"] = ["x"]


def main():
    parser = argparse.ArgumentParser(description="Fold constant 0 carry inputs into chains with a free last half.")
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    args = parser.parse_args()

    print(f"fold_carry_inputs: reading {args.netlist_in}", flush=True)
    with open(args.netlist_in) as handle:
        design = json.load(handle)
    try:
        module = top_module(design)
        carries = {name: cell for name, cell in module["cells"].items() if cell["type"] == "CCU2C"}
        if not carries:
            raise ValueError("the netlist has no CCU2C cells")
        before = len(carries)
        loads = count_loads(module)
        chains = find_chains(carries)
        kinds = Counter()
        folded_cells = 0
        for chain in chains:
            kind = classify(chain, carries, loads)
            kinds[kind] += 1
            if kind == "folded":
                fold(chain, carries)
                folded_cells += len(chain)
    except (KeyError, ValueError) as error:
        print(f"fold_carry_inputs: FAIL: {error}")
        return 1

    # Report the chains by kind
    print(f"fold_carry_inputs: {len(chains)} carry chains of {before} CCU2C cells")
    for kind, label in KINDS.items():
        print(f"fold_carry_inputs:   {kinds[kind]:6d}  {label}")

    # Check that the cell count is unchanged
    after = sum(1 for cell in module["cells"].values() if cell["type"] == "CCU2C")
    print(f"fold_carry_inputs: {kinds['folded']} chains ({folded_cells} CCU2C cells) folded, "
          f"CCU2C cells {before} before and {after} after")
    if after != before:
        print("fold_carry_inputs: FAIL: the CCU2C count changed")
        return 1

    with open(args.netlist_out, "w") as handle:
        json.dump(design, handle)
    print(f"fold_carry_inputs: wrote {args.netlist_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
