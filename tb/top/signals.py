#!/usr/bin/env python3
"""Accessors for the internal signals that the top-level testbench reads."""

import argparse
import pathlib
import re
import sys

# Macro, module, variable and, where the module has several instances, the instance; each must exist
SIGNALS = [
    ("SAMPLE_COUNT", "sample_capture", "sample_count", None),
    ("FIFO_WRITE", "sample_capture", "fifo_write", None),
    ("WRITE_RESET", "sample_capture", "write_reset", None),
    ("SAMPLE_WORD", "sample_capture", "sample_word", None),
    ("SAMPLE_RUNNING", "sample_capture", "sample_running", None),
    ("RST_CORR", "clock_supervisor", "rst_corr", None),
    ("RST_SYS", "clock_supervisor", "rst_sys", None),
    ("RST_RX", "clock_supervisor", "rst_rx", None),
    ("SETTLE_COUNT", "clock_supervisor", "settle_count", None),
    ("CORR_BRIDGE_PENDING", "bus_bridge", "pending", "corr_bridge"),
    ("CORR_BRIDGE_IN_RESET", "bus_bridge", "target_in_reset", "corr_bridge"),

    # Domain resets as the logic sees them, and the bench's forcing of sys, rx and sdram
    ("RST_SDRAM", "clock_supervisor", "rst_sdram", None),
    ("RST_SAMPLE", "clock_supervisor", "rst_sample", None),
    ("RST_SYS_SEEN", "clock_supervisor", "rst_sys__VforceRd", None),
    ("RST_SYS_FORCE_EN", "clock_supervisor", "rst_sys__VforceEn", None),
    ("RST_SYS_FORCE_VALUE", "clock_supervisor", "rst_sys__VforceVal", None),
    ("RST_RX_SEEN", "clock_supervisor", "rst_rx__VforceRd", None),
    ("RST_RX_FORCE_EN", "clock_supervisor", "rst_rx__VforceEn", None),
    ("RST_RX_FORCE_VALUE", "clock_supervisor", "rst_rx__VforceVal", None),
    ("RST_SDRAM_SEEN", "clock_supervisor", "rst_sdram__VforceRd", None),
    ("RST_SDRAM_FORCE_EN", "clock_supervisor", "rst_sdram__VforceEn", None),
    ("RST_SDRAM_FORCE_VALUE", "clock_supervisor", "rst_sdram__VforceVal", None),

    # Handshakes of the ports that must refuse transfers while their far side is in reset
    ("CORR_BRIDGE_REQUEST", "bus_bridge", "request", "corr_bridge"),
    ("CORR_BRIDGE_READY", "bus_bridge", "bus_ready", "corr_bridge"),
    ("CORR_BRIDGE_STATUS", "bus_bridge", "bus_status", "corr_bridge"),
    ("CORR_BRIDGE_TARGET_VALID", "bus_bridge", "target_valid", "corr_bridge"),
    ("SDRAM_BRIDGE_PENDING", "bus_bridge", "pending", "sdram_bridge"),
    ("SDRAM_BRIDGE_IN_RESET", "bus_bridge", "target_in_reset", "sdram_bridge"),
    ("SDRAM_BRIDGE_REQUEST", "bus_bridge", "request", "sdram_bridge"),
    ("SDRAM_BRIDGE_READY", "bus_bridge", "bus_ready", "sdram_bridge"),
    ("SDRAM_BRIDGE_STATUS", "bus_bridge", "bus_status", "sdram_bridge"),
    ("SDRAM_BRIDGE_TARGET_VALID", "bus_bridge", "target_valid", "sdram_bridge"),
    ("SAMPLE_FIFO_WRITE_POINTER", "sample_capture", "write_pointer", "corr.capture"),
    ("SAMPLE_FIFO_READ_POINTER", "sample_capture", "read_pointer", "corr.capture"),
    ("FRAME_WRITE_POINTER", "frame_fifo", "write_pointer", "receive_fifo"),
    ("FRAME_READ_POINTER", "frame_fifo", "read_pointer", "receive_fifo"),
    ("QUEUE_PENDING", "measurement_queue", "pending", "net.queue"),
    ("QUEUE_FRAMES", "measurement_queue", "measurement_frames", "net.queue"),
    ("CAPTURE_WRITE_POINTER", "capture_fifo", "write_pointer", "snapshot.fifo"),
    ("CAPTURE_READ_POINTER", "capture_fifo", "read_pointer", "snapshot.fifo"),
    ("FETCH_REQUEST", "readout_port", "request", "snapshot.readout"),
    ("FETCH_START", "readout_port", "fetch_start", "snapshot.readout"),
    ("FETCH_DONE", "readout_port", "readout_fetch_done", "snapshot.readout"),
    ("FETCH_STATUS", "readout_port", "readout_fetch_status", "snapshot.readout"),

    # Measurement requests held back by the bench, and the drops they cause
    ("SOURCE_REQUEST_FORCE_EN", "net_subsystem", "source_request__VforceEn", "net"),
    ("SOURCE_REQUEST_FORCE_VALUE", "net_subsystem", "source_request__VforceVal", "net"),
    ("QUEUE_DROPS", "measurement_queue", "measurement_drops", "net.queue"),
]

# Signals of a module with several instances, read by index in the order of the instance brackets
INDEXED_SIGNALS = [
    ("EVENT_WRITE_POINTER", "event_fifo", "write_pointer", "queue", 4),
    ("EVENT_READ_POINTER", "event_fifo", "read_pointer", "queue", 4),
]

RING_MODULE = "history_rings"
RING_COUNT = 72
RING_DEPTH = 512
MEMBER = re.compile(r"^\s*(?:VlUnpacked<)?(\w+)\s*/\*(\d+):(\d+)\*/(?:\s*,\s*(\d+)>)?\s+(\w+);", re.MULTILINE)
BRACKET = re.compile(r"__BRA__(\d+)__KET__")


def instance_names(module, sources):
    pattern = re.compile(rf"^\s*{module}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.MULTILINE)
    names = set()
    for text in sources:
        names.update(pattern.findall(text))
    return names


def find(members, module, variable, instance, sources):
    ends = [name for name in members if name.endswith(f"__DOT__{variable}") and not name.startswith("__V")]

    # An instance given as a dotted path must end the member's hierarchy
    if instance is not None and "." in instance:
        suffix = "__DOT__" + instance.replace(".", "__DOT__") + "__DOT__" + variable
        return [name for name in ends if name.endswith(suffix)]
    instances = instance_names(module, sources)
    if instance is not None:
        instances &= {instance}
    chosen = [name for name in ends if re.search(r"__DOT__(\w+?)__DOT__" + re.escape(variable) + "$", name)
              and name.rsplit("__DOT__", 2)[-2] in instances]
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--header", required=True, help="Verilator root class header")
    parser.add_argument("--sources", required=True, help="RTL file list")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    header = pathlib.Path(options.header).read_text()
    members = {match.group(5): match for match in MEMBER.finditer(header)}
    sources = []
    for line in pathlib.Path(options.sources).read_text().splitlines():
        if line and not line.startswith(("#", "//")):
            sources.append(pathlib.Path(line).read_text(errors="replace"))

    lines = ["// generated by tb/top/signals.py from the Verilator root class", "#pragma once", "",
             '#include "Vaniseed_core___024root.h"', ""]
    problems = []
    for macro, module, variable, instance in SIGNALS:
        found = find(members, module, variable, instance, sources)
        if len(found) != 1:
            where = f" in instance {instance}" if instance else ""
            problems.append(f"{module}.{variable}{where}: {len(found)} public members match")
            continue
        lines.append(f"#define TB_{macro}(root) ((root)->{found[0]})")
        print(f"tb: {macro} is {found[0]}")

    for macro, module, variable, instance, count in INDEXED_SIGNALS:
        found = find(members, module, variable, instance, sources)
        found.sort(key=lambda name: [int(index) for index in BRACKET.findall(name)])
        if len(found) != count:
            problems.append(f"{module}.{variable} in instances {instance}: {len(found)} public members match, "
                            f"{count} expected")
            continue
        lines.append(f"static inline uint32_t tb_{macro.lower()}(Vaniseed_core___024root* root, int index) {{")
        lines.append("    switch (index) {")
        for index, name in enumerate(found):
            lines.append(f"    case {index}: return root->{name};")
        lines.append("    default: return 0;")
        lines.append("    }")
        lines.append("}")
        print(f"tb: {macro} is {found[0]} and {count - 1} more")

    # Ring RAM contents, one unpacked array of 512 words per RAM
    rings = []
    if instance_names(RING_MODULE, sources):
        prefixes = [f"__DOT__{name}__DOT__" for name in instance_names(RING_MODULE, sources)]
        for name, match in members.items():
            if match.group(4) == str(RING_DEPTH) and int(match.group(2)) >= 35 and any(p in name for p in prefixes):
                rings.append(name)
        rings.sort(key=lambda name: [int(index) for index in BRACKET.findall(name)])
    if len(rings) == RING_COUNT:
        lines.append("#define TB_HAVE_RINGS 1")
        lines.append("static inline uint64_t tb_ring_word(Vaniseed_core___024root* root, int ram, int address) {")
        lines.append("    switch (ram) {")
        for index, name in enumerate(rings):
            lines.append(f"    case {index}: return root->{name}[address];")
        lines.append("    default: return 0;")
        lines.append("    }")
        lines.append("}")
        print(f"tb: {len(rings)} ring RAMs, first {rings[0]}")
    else:
        print(f"tb: ring RAM model not found ({len(rings)} arrays of {RING_DEPTH} words in {RING_MODULE}), "
              "ring checks will fail")
        lines.append("#define TB_HAVE_RINGS 0")
        lines.append("static inline uint64_t tb_ring_word(Vaniseed_core___024root*, int, int) { return 0; }")

    for problem in problems:
        print(f"tb: ERROR {problem}", file=sys.stderr)
    if problems:
        return 1
    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"tb: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
