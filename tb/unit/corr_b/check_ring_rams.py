#!/usr/bin/env python3
"""Check that synthesis gives one 512 x 36 pseudo-dual-port block RAM per ring RAM.

  check_ring_rams.py            synthesize history_rings and expect 72 such RAMs
  check_ring_rams.py --bad      run the same check on a true-dual-port description, which must fail
"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]

# A 512 x 36 RAM with two write ports, which the pseudo-dual-port mode cannot hold
TRUE_DUAL_PORT = """
module ring_probe (
    input  logic        clock_a,
    input  logic        clock_b,
    input  logic        write_a,
    input  logic        write_b,
    input  logic [8:0]  address_a,
    input  logic [8:0]  address_b,
    input  logic [35:0] data_a,
    input  logic [35:0] data_b,
    output logic [35:0] read_a,
    output logic [35:0] read_b
);
    logic [35:0] storage [0:511];
    always_ff @(posedge clock_a) begin
        if (write_a) storage[address_a] <= data_a;
        read_a <= storage[address_a];
    end
    always_ff @(posedge clock_b) begin
        if (write_b) storage[address_b] <= data_b;
        read_b <= storage[address_b];
    end
endmodule
"""


def log(message):
    print(f"[ring_rams] {message}", flush=True)


def synthesize(source, top, build):
    netlist = build / f"{top}.json"
    netlist.unlink(missing_ok=True)
    command = ["yosys", "-q", "-l", str(build / f"{top}.log"), "-p",
               f"read_slang -D SYNTHESIS {source} rtl/est/estimator_ebr_declaration.sv --top {top}; synth_ecp5 -top {top} -json {netlist}"]
    subprocess.run(command, check=True, cwd=REPOSITORY)
    return json.loads(netlist.read_text())


def check(design, top, wanted):
    """Every block RAM must be 36 bits wide on both ports with its own read and write clocks."""
    cells = design["modules"][top]["cells"].values()
    rams = [cell for cell in cells if cell["type"] in ("DP16KD", "PDPW16KD")]
    distributed = [cell for cell in cells if cell["type"] == "TRELLIS_DPR16X4"]
    failures = []
    for cell in rams:
        parameters = cell["parameters"]
        widths = (int(parameters.get("DATA_WIDTH_A", "0"), 2), int(parameters.get("DATA_WIDTH_B", "0"), 2))
        if cell["type"] == "DP16KD" and widths != (36, 36):
            failures.append(f"a DP16KD with port widths {widths}")
        clocks = cell["connections"].get("CLKA"), cell["connections"].get("CLKB")
        if clocks[0] == clocks[1]:
            failures.append("a block RAM whose two ports share a clock")
    if len(rams) != wanted:
        failures.append(f"{len(rams)} block RAMs, {wanted} expected")
    if distributed:
        failures.append(f"{len(distributed)} distributed RAM cells")
    log(f"{top}: {len(rams)} block RAMs, {len(failures)} failures")
    for failure in failures[:5]:
        log(f"  {failure}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawTextHelpFormatter)
    parser.add_argument("--bad", action="store_true")
    arguments = parser.parse_args()
    if shutil.which("yosys") is None:
        log("yosys not found")
        return 1
    build = REPOSITORY / "build" / "corr_b" / "ring_rams"
    build.mkdir(parents=True, exist_ok=True)
    if arguments.bad:
        probe = build / "ring_probe.sv"
        probe.write_text(TRUE_DUAL_PORT)
        log("synthesizing a true-dual-port 512 x 36 RAM")
        failures = check(synthesize(probe, "ring_probe", build), "ring_probe", 1)
        log("the check rejected it" if failures else "the check accepted it")
        return 0 if failures else 1
    log("synthesizing history_rings")
    failures = check(synthesize("rtl/corr/history_rings.sv", "history_rings", build), "history_rings", 72)
    log("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
