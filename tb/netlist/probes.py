#!/usr/bin/env python3
"""Nets of the synthesized netlist that the top-level testbench reads."""

import argparse
import importlib.util
import json
import pathlib
import re
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]

# Take the harness's signal list from the RTL build, so both builds name the same macros
spec = importlib.util.spec_from_file_location("rtl_signals", REPOSITORY / "tb" / "top" / "signals.py")
rtl_signals = importlib.util.module_from_spec(spec)
spec.loader.exec_module(rtl_signals)

# Netlist expression of each macro, with every net in braces
# A name followed by ">" stands for the flip-flop that its bit feeds: the bridges' target_in_reset is
# reset_chain[1], whose name Yosys leaves on an undriven wire.
MAPPED = {
    "SAMPLE_COUNT": "{core.corr.capture.sample_count}",
    "FIFO_WRITE": "{core.corr.capture.fifo_write}",
    "WRITE_RESET": "{core.corr.capture.write_reset}",
    "SAMPLE_WORD": "{core.corr.capture.sample_word}",
    "SAMPLE_RUNNING": "{core.corr.capture.sample_running}",
    "RST_CORR": "{core.supervisor.rst_corr}",
    "RST_SYS": "{core.supervisor.rst_sys}",
    "RST_RX": "{core.supervisor.rst_rx}",
    "RST_SDRAM": "{core.supervisor.rst_sdram}",
    "RST_SAMPLE": "{core.supervisor.rst_sample}",
    "RST_SYS_SEEN": "{core.supervisor.rst_sys}",
    "RST_RX_SEEN": "{core.supervisor.rst_rx}",
    "RST_SDRAM_SEEN": "{core.supervisor.rst_sdram}",
    "CORR_BRIDGE_PENDING": "{core.net.corr_bridge.bus_valid} & ~{core.net.corr_bridge.bus_ready}",
    "CORR_BRIDGE_IN_RESET": "{core.net.corr_bridge.reset_chain[0]>}",
    "CORR_BRIDGE_REQUEST": "{core.net.corr_bridge.request}",
    "CORR_BRIDGE_READY": "{core.net.corr_bridge.bus_ready}",
    "CORR_BRIDGE_STATUS": "{core.net.corr_bridge.bus_status}",
    "CORR_BRIDGE_TARGET_VALID": "{core.net.corr_bridge.target_valid}",
    "SDRAM_BRIDGE_PENDING": "{core.net.sdram_bridge.bus_valid} & ~{core.net.sdram_bridge.bus_ready}",
    "SDRAM_BRIDGE_IN_RESET": "{core.net.sdram_bridge.reset_chain[0]>}",
    "SDRAM_BRIDGE_REQUEST": "{core.net.sdram_bridge.request}",
    "SDRAM_BRIDGE_READY": "{core.net.sdram_bridge.bus_ready}",
    "SDRAM_BRIDGE_STATUS": "{core.net.sdram_bridge.bus_status}",
    "SDRAM_BRIDGE_TARGET_VALID": "{core.net.sdram_bridge.target_valid}",
    "SAMPLE_FIFO_WRITE_POINTER": "{core.corr.capture.write_pointer}",
    "SAMPLE_FIFO_READ_POINTER": "{core.corr.capture.read_pointer}",
    "FRAME_WRITE_POINTER": "{core.net.receive_fifo.write_pointer}",
    "FRAME_READ_POINTER": "{core.net.receive_fifo.read_pointer}",
    "QUEUE_FRAMES": "{core.net.queue.measurement_frames}",
    "QUEUE_DROPS": "{core.net.queue.measurement_drops}",
    "CAPTURE_WRITE_POINTER": "{core.snapshot.fifo.write_pointer}",
    "CAPTURE_READ_POINTER": "{core.snapshot.fifo.read_pointer}",
    "FETCH_REQUEST": "{core.snapshot.readout.request}",
    "FETCH_START": "{core.snapshot.readout.fetch_start}",
    "FETCH_DONE": "{core.snapshot.readout.readout_fetch_done}",
    "FETCH_STATUS": "{core.snapshot.readout.readout_fetch_status}",
}

# Macros that the netlist build cannot give, with the reason that its report names
UNMAPPED = {
    "RST_SYS_FORCE_EN": "the netlist build forces no reset net",
    "RST_SYS_FORCE_VALUE": "the netlist build forces no reset net",
    "RST_RX_FORCE_EN": "the netlist build forces no reset net",
    "RST_RX_FORCE_VALUE": "the netlist build forces no reset net",
    "RST_SDRAM_FORCE_EN": "the netlist build forces no reset net",
    "RST_SDRAM_FORCE_VALUE": "the netlist build forces no reset net",
    "QUEUE_PENDING": "the measurement queue's pending count keeps no net name after synthesis",
    "SOURCE_REQUEST_FORCE_EN": "the netlist build forces no internal request net",
    "SOURCE_REQUEST_FORCE_VALUE": "the netlist build forces no internal request net",
}

INDEXED = {
    "EVENT_WRITE_POINTER": "{core.corr.events[%d].queue.write_pointer}",
    "EVENT_READ_POINTER": "{core.corr.events[%d].queue.read_pointer}",
}

# Settle counter of the clock supervisor, traced through its carry chain because its flip-flops lose their
# name: the flip-flops of the supervisor's corr state block whose input comes from one carry chain. The
# block is the always_ff that first assigns settle_count, found by its line in the RTL, which Yosys
# writes into each flip-flop's source attribute.
SETTLE_SOURCE = REPOSITORY / "rtl" / "top" / "clock_supervisor.sv"
SETTLE_BITS = 17


def settle_block():
    lines = SETTLE_SOURCE.read_text().splitlines()
    first = next((index for index, line in enumerate(lines) if re.search(r"\bsettle_count\s*<=", line)), None)
    blocks = [index for index in range(first or 0) if "always_ff" in lines[index]]
    if first is None or not blocks:
        raise SystemExit(f"probes: no always_ff that assigns settle_count in {SETTLE_SOURCE}")
    return f"clock_supervisor.sv:{blocks[-1] + 1}."

RING_CELL = re.compile(r"^core\.corr\.rings\.rings\[(\d+)\]\.rams\[(\d+)\]\.storage\b")
RING_COUNT = 72
PLACEHOLDER = re.compile(r"\{([^}]+)\}")
FOLLOW = re.compile(r"(.+)\[(\d+)\]>")


class Unmapped(Exception):
    """A macro that the netlist cannot give, with the reason."""


def reference(name):
    """Hierarchical reference from the wrapper to a net of the netlist."""
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"shell.{name}"
    return f"shell.\\{name} "


def bit_names(module):
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, (name, index, len(net["bits"])))
    return names


def bit_reference(names, bit):
    name, index, width = names[bit]
    return reference(name) + (f"[{index}]" if width > 1 else "")


def trace_settle_count(module):
    """Output bits of the settle counter in order of weight, or a reason why they cannot be found."""
    cells = module["cells"]
    drivers = {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (cell_name, port)
    source = settle_block()
    block = {cell["connections"]["Q"][0] for cell in cells.values()
             if cell["type"] == "TRELLIS_FF" and source in cell.get("attributes", {}).get("src", "")}

    # Link the carry cells into chains
    next_cell, starts = {}, []
    for cell_name, cell in cells.items():
        if cell["type"] != "CCU2C":
            continue
        carry_in = cell["connections"]["CIN"][0]
        if isinstance(carry_in, int) and carry_in in drivers and cells[drivers[carry_in][0]]["type"] == "CCU2C":
            next_cell[drivers[carry_in][0]] = cell_name
        else:
            starts.append(cell_name)

    # Read the counter bits off each chain that adds them, one per half, from the carry input up
    counters = []
    for start in starts:
        ordered, carry = [], start
        while carry:
            for half in "01":
                inputs = {cells[carry]["connections"][pin + half][0] for pin in "ABCD"}
                ordered.extend(sorted(bit for bit in inputs if bit in block))
            carry = next_cell.get(carry)
        if ordered:
            counters.append(ordered)
    chosen = [ordered for ordered in counters if len(ordered) == SETTLE_BITS]
    if len(chosen) != 1:
        lengths = ", ".join(str(len(ordered)) for ordered in counters)
        return None, f"the carry chains of the block add {lengths} of its flip-flops, not one chain of {SETTLE_BITS}"
    return chosen[0], None


def write_wrapper(options):
    design = json.loads(pathlib.Path(options.netlist).read_text())
    module = design["modules"]["aniseed_top"]
    nets = module["netnames"]
    names = bit_names(module)
    lines = [f"// generated by tb/netlist/probes.py from {options.netlist}", ""]
    table = {"mapped": {}, "unmapped": {}, "indexed": {}, "rings": []}
    problems = []

    def declare(probe, width, expression):
        lines.append(f"logic [{width - 1}:0] probe_{probe} /* verilator public_flat_rd */;")
        lines.append(f"assign probe_{probe} = {expression};")

    # Yosys leaves some names on wires that nothing drives any more, so every bit of a probe must be driven
    driven = set()
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                driven.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] != "output":
            driven.update(bit for bit in port["bits"] if isinstance(bit, int))
    register_outputs = {cell["connections"]["DI"][0]: cell["connections"]["Q"][0]
                        for cell in module["cells"].values() if cell["type"] == "TRELLIS_FF"}

    def translate(text):
        widths = []

        def substitute(match):
            name = match.group(1)
            stage = FOLLOW.fullmatch(name)
            if stage:
                net = nets.get(stage.group(1))
                if net is None or net.get("hide_name"):
                    raise Unmapped(f"net {stage.group(1)} is not in the netlist")
                bit = register_outputs.get(net["bits"][int(stage.group(2))])
                if bit is None or bit not in driven:
                    raise Unmapped(f"no flip-flop follows {stage.group(1)}[{stage.group(2)}]")
                widths.append(1)
                return bit_reference(names, bit)
            net = nets.get(name)
            if net is None or net.get("hide_name"):
                raise Unmapped(f"net {name} is not in the netlist")
            if not all(bit in driven for bit in net["bits"] if isinstance(bit, int)):
                raise Unmapped(f"net {name} is driven only in part, its name left on undriven wires")
            widths.append(len(net["bits"]))
            return reference(name)

        expression = PLACEHOLDER.sub(substitute, text)
        return expression, max(widths)

    # Nets of the wrapper's own conversions
    ports = module["ports"]
    tristates = {}
    for cell in module["cells"].values():
        if cell["type"] == "$_TBUF_":
            tristates[cell["connections"]["Y"][0]] = cell["connections"]["E"][0]
    try:
        enables = [tristates[bit] for bit in ports["sdram_dq"]["bits"]]
        if not all(bit in driven for bit in enables):
            problems.append("a DQ output enable is not driven")
        registers = {tuple(sorted(cell["parameters"].items())) + tuple(sorted(
                         (port, tuple(bits)) for port, bits in cell["connections"].items() if port != "Q"))
                     for cell in module["cells"].values()
                     if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"][0] in enables}
        if len(registers) != 1:
            problems.append(f"the DQ enables come from {len(registers)} kinds of register, not from one kind of "
                            "flip-flop with one input, so the first cannot stand for the bus")
        declare("dq_enable", 32, "{" + ", ".join(bit_reference(names, bit) for bit in reversed(enables)) + "}")
        declare("mdio_enable", 1, bit_reference(names, tristates[ports["phy_mdio"]["bits"][0]]))
        for probe, net in (("pll_corr_reset", "{core.pll_corr_reset}"), ("pll_sys_reset", "{core.pll_sys_reset}")):
            expression, width = translate(net)
            declare(probe, width, expression)
    except (KeyError, Unmapped) as missing:
        problems.append(f"the wrapper cannot read the netlist: {missing}")

    # Macros of the harness
    for macro, _, _, _ in rtl_signals.SIGNALS:
        if macro in MAPPED:
            try:
                expression, width = translate(MAPPED[macro])
            except Unmapped as reason:
                table["unmapped"][macro] = str(reason)
                continue
            declare(macro.lower(), width, expression)
            table["mapped"][macro] = f"probe_{macro.lower()}"
        elif macro == "SETTLE_COUNT":
            ordered, reason = trace_settle_count(module)
            if ordered is None:
                table["unmapped"][macro] = reason
                continue
            declare("settle_count", SETTLE_BITS, "{" + ", ".join(bit_reference(names, bit)
                                                                for bit in reversed(ordered)) + "}")
            table["mapped"][macro] = "probe_settle_count"
        elif macro in UNMAPPED:
            table["unmapped"][macro] = UNMAPPED[macro]
        else:
            problems.append(f"macro {macro} of tb/top/signals.py has no netlist mapping")

    for macro, _, _, _, count in rtl_signals.INDEXED_SIGNALS:
        if macro not in INDEXED:
            problems.append(f"macro {macro} of tb/top/signals.py has no netlist mapping")
            continue
        probes = []
        try:
            for index in range(count):
                expression, width = translate(INDEXED[macro] % index)
                declare(f"{macro.lower()}_{index}", width, expression)
                probes.append(f"probe_{macro.lower()}_{index}")
        except Unmapped as reason:
            table["unmapped"][macro] = str(reason)
            continue
        table["indexed"][macro] = probes

    # Ring RAMs in the order of the RTL's ring and RAM indices
    rings = []
    for cell_name, cell in module["cells"].items():
        match = RING_CELL.match(cell_name)
        if match and cell["type"] == "DP16KD":
            rings.append(((int(match.group(1)), int(match.group(2))), cell_name))
    rings.sort()
    table["rings"] = [cell_name for _, cell_name in rings]
    if len(rings) != RING_COUNT:
        problems.append(f"{len(rings)} ring RAM cells found, {RING_COUNT} expected")

    for problem in problems:
        print(f"netlist: ERROR {problem}", file=sys.stderr)
    if problems:
        return 1
    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")
    pathlib.Path(options.map).write_text(json.dumps(table, indent=1) + "\n")
    print(f"netlist: {len(table['mapped'])} macros mapped to nets, {len(table['indexed'])} indexed, "
          f"{len(table['rings'])} ring RAMs")
    for macro, reason in sorted(table["unmapped"].items()):
        print(f"netlist: {macro} is not mapped ({reason}), a check that reads it fails")
    print(f"netlist: wrote {options.out}")
    return 0


def demangle(member):
    return re.sub(r"__0([0-9a-f]{2})", lambda match: chr(int(match.group(1), 16)), member)


def write_header(options):
    header = pathlib.Path(options.root_header).read_text()
    table = json.loads(pathlib.Path(options.map).read_text())
    members = {match.group(5): match for match in rtl_signals.MEMBER.finditer(header)}
    problems = []

    def member(probe):
        found = [name for name in members if name.endswith("__DOT__" + probe) and name.count("__DOT__") == 1]
        if len(found) != 1:
            problems.append(f"{probe}: {len(found)} members of the root class match")
            return "0"
        return found[0]

    lines = ["// generated by tb/netlist/probes.py from the Verilator root class of the netlist build", "#pragma once",
             "", "#include <cstdint>", "", '#include "Vaniseed_core___024root.h"', "",
             "uint32_t& tb_netlist_unmapped(const char* macro, const char* reason);", ""]
    for macro, probe in table["mapped"].items():
        lines.append(f"#define TB_{macro}(root) ((root)->{member(probe)})")
    for macro, reason in table["unmapped"].items():
        text = reason.replace('"', "'")
        if macro in table["indexed"] or macro in INDEXED:
            lines.append(f"static inline uint32_t tb_{macro.lower()}(Vaniseed_core___024root*, int) {{")
            lines.append(f'    return tb_netlist_unmapped("{macro}", "{text}");')
            lines.append("}")
        else:
            lines.append(f'#define TB_{macro}(root) ((void)(root), tb_netlist_unmapped("{macro}", "{text}"))')
    for macro, probes in table["indexed"].items():
        lines.append(f"static inline uint32_t tb_{macro.lower()}(Vaniseed_core___024root* root, int index) {{")
        lines.append("    switch (index) {")
        for index, probe in enumerate(probes):
            lines.append(f"    case {index}: return root->{member(probe)};")
        lines.append("    default: return 0;")
        lines.append("    }")
        lines.append("}")

    # Ring words from the bench model's store, two 18-bit words per 36-bit word
    stores = {}
    for name in members:
        if name.endswith("__DOT__words"):
            parts = name.split("__DOT__")
            stores[demangle(parts[-2])] = name
    ring_members = [stores.get(cell) for cell in table["rings"]]
    if None in ring_members or len(ring_members) != RING_COUNT:
        missing = sum(item is None for item in ring_members)
        problems.append(f"{missing} of {len(ring_members)} ring RAM stores are not public in the root class")
    else:
        lines.append("#define TB_HAVE_RINGS 1")
        lines.append("static inline uint64_t tb_ring_word(Vaniseed_core___024root* root, int ram, int address) {")
        lines.append("    switch (ram) {")
        for index, name in enumerate(ring_members):
            lines.append(f"    case {index}: return static_cast<uint64_t>(root->{name}[2 * address + 1]) << 18 | "
                         f"root->{name}[2 * address];")
        lines.append("    default: return 0;")
        lines.append("    }")
        lines.append("}")

    for problem in problems:
        print(f"netlist: ERROR {problem}", file=sys.stderr)
    if problems:
        return 1
    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"netlist: {len(table['mapped'])} macros, {len(table['indexed'])} indexed accessors and "
          f"{len(ring_members)} ring stores in {options.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write the wrapper's probe assignments")
    wrapper.add_argument("--netlist", required=True, help="Yosys JSON netlist")
    wrapper.add_argument("--out", required=True)
    wrapper.add_argument("--map", required=True, help="probe table for the header step")
    header = commands.add_parser("header", help="write signals.h of the netlist build")
    header.add_argument("--root-header", required=True, help="Verilator root class header")
    header.add_argument("--map", required=True)
    header.add_argument("--out", required=True)
    options = parser.parse_args()
    return write_wrapper(options) if options.command == "wrapper" else write_header(options)


if __name__ == "__main__":
    sys.exit(main())
