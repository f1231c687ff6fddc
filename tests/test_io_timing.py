# I/O timing check of the routed image

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = "scripts/io_timing.py"

DIRECTIONS = {
    "TRELLIS_IO": {"B": "inout", "O": "output", "T": "input", "IOLDO": "input"},
    "IOLOGIC": {"PADDI": "input", "CLK": "input", "INFF": "output", "TXDATA0": "input", "TXDATA1": "input",
                "IOLDO": "output"},
    "SIOLOGIC": {"PADDI": "input", "CLK": "input", "INDD": "output", "DI": "input", "TXDATA0": "input",
                 "TXDATA1": "input", "IOLDO": "output", "RXDATA0": "output", "RXDATA1": "output"},
    "TRELLIS_FF": {"CLK": "input", "M": "input", "Q": "output"},
    "TRELLIS_COMB": {"A": "input", "F": "output"},
    "DCCA": {"CLKI": "input", "CLKO": "output"},
    "EHXPLLL": {"CLKI": "input", "CLKOP": "output", "CLKOS": "output", "CLKOS2": "output"},
}


def run(*arguments):
    result = subprocess.run([sys.executable, *arguments], cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode


def binary(value):
    return format(value, "032b")


# Small routed image with every I/O path that the check follows
# The delays are nextpnr's defaults where the SDF of the routed image gives them, the rest are picked to
# leave each path inside its limit.
def image_case(tmp_path, dq_route=1800, enable_route=800, tx_route=700, rxc_feed=250, tx90_cphase=4,
               txc_pattern=("$PACKER_VCC_NET", "$PACKER_GND_NET"), rx_taps=(45, 45, 45, 45, 45), drop_cell=None):
    cells = {}
    netnames = {}
    counter = iter(range(10, 100000))
    sdf_routes = []
    sdf_cells = []

    def net(name=None):
        bit = next(counter)
        if name:
            netnames[name] = {"hide_name": 0, "bits": [bit]}
        return bit

    def cell(name, kind, connections, parameters=None):
        cells[name] = {"type": kind, "parameters": parameters or {},
                       "connections": {port: [bit] for port, bit in connections.items()},
                       "port_directions": {port: DIRECTIONS[kind][port] for port in connections}}

    def wire(source, target, delay):
        sdf_routes.append((source, target, delay))

    def timing(name, kind, paths=(), checks=()):
        sdf_cells.append((name, kind, paths, checks))

    vcc = net("$PACKER_VCC_NET")
    gnd = net("$PACKER_GND_NET")
    cell("$PACKER_VCC", "TRELLIS_COMB", {"F": vcc})
    cell("$PACKER_GND", "TRELLIS_COMB", {"F": gnd})

    # PLL and global buffers
    plain = {"clk_sys": net("clk_sys"), "clk_tx90": net("clk_tx90"), "clk_sdram": net("clk_sdram")}
    cell("sys_pll", "EHXPLLL", {"CLKOP": plain["clk_sys"], "CLKOS": plain["clk_tx90"], "CLKOS2": plain["clk_sdram"]},
         {"FEEDBK_PATH": "CLKOP", "CLKI_DIV": binary(1), "CLKFB_DIV": binary(5),
          "CLKOP_DIV": binary(4), "CLKOP_CPHASE": binary(3), "CLKOP_FPHASE": binary(0),
          "CLKOS_DIV": binary(4), "CLKOS_CPHASE": binary(tx90_cphase), "CLKOS_FPHASE": binary(0),
          "CLKOS2_DIV": binary(5), "CLKOS2_CPHASE": binary(4), "CLKOS2_FPHASE": binary(0)})
    clocks = {}
    rxc_pad = net("rgmii_rxc")
    rxc_in = net()
    cell("rgmii_rxc$tr_io", "TRELLIS_IO", {"B": rxc_pad, "O": rxc_in})
    for buffer, glbnet, feed, source in [("$gbuf$clk_sys", "$glbnet$clk_sys", plain["clk_sys"], "sys_pll/CLKOP"),
                                         ("$gbuf$clk_tx90", "$glbnet$clk_tx90", plain["clk_tx90"], "sys_pll/CLKOS"),
                                         ("$gbuf$clk_sdram", "$glbnet$clk_sdram", plain["clk_sdram"], "sys_pll/CLKOS2"),
                                         ("$gbuf$rgmii_rxc$TRELLIS_IO_IN", "$glbnet$rgmii_rxc$TRELLIS_IO_IN", rxc_in,
                                          "rgmii_rxc$tr_io/O")]:
        clocks[glbnet] = (net(glbnet), buffer)
        cell(buffer, "DCCA", {"CLKI": feed, "CLKO": clocks[glbnet][0]})
        wire(source, f"{buffer}/CLKI", rxc_feed if "rxc" in buffer else 150)
        timing(buffer, "DCCA", [("CLKI", "CLKO", 0)])

    def clocked(name, glbnet):
        wire(f"{clocks[glbnet][1]}/CLKO", f"{name}/CLK", 0)
        return clocks[glbnet][0]

    def register(name, glbnet):
        q = net()
        cell(name, "TRELLIS_FF", {"CLK": clocked(name, glbnet), "Q": q})
        timing(name, "TRELLIS_FF", [("CLK", "Q", 400)])
        return q

    # SDRAM data pins
    for index in range(32):
        pad = f"sdram_dq[{index}]$tr_io"
        iol = f"{pad}$IOL"
        pin, pad_out, tristate, sample = net(f"sdram_dq[{index}]"), net(), net(), net()
        enable = register(f"drive_{index}", "$glbnet$clk_sdram")
        cell(f"{pad}$invert_T", "TRELLIS_COMB", {"A": enable, "F": tristate})
        timing(f"{pad}$invert_T", "TRELLIS_COMB", [("A", "F", 200)])
        wire(f"drive_{index}/Q", f"{pad}$invert_T/A", enable_route if index == 7 else 800)
        wire(f"{pad}$invert_T/F", f"{pad}/T", 500)
        cell(pad, "TRELLIS_IO", {"B": pin, "O": pad_out, "T": tristate})
        cell(iol, "IOLOGIC", {"PADDI": pad_out, "CLK": clocked(iol, "$glbnet$clk_sdram"), "INFF": sample},
             {"CLKIMUX": "INV", "FF.INREGMODE": "FF"})
        wire(f"{pad}/O", f"{iol}/PADDI", 50)
        timing(iol, "IOLOGIC", [("CLK", "INFF", 500)])
        cell(f"dq_read_{index}", "TRELLIS_FF", {"M": sample, "CLK": clocked(f"dq_read_{index}", "$glbnet$clk_sdram"),
                                                "Q": net()})
        wire(f"{iol}/INFF", f"dq_read_{index}/M", dq_route if index == 5 else 1800)
        if drop_cell != f"dq_read_{index}":
            timing(f"dq_read_{index}", "TRELLIS_FF", [("CLK", "Q", 400)], [("M", "CLK", 0, 231)])

    # Forwarded clocks and RGMII transmit
    def output(port, glbnet, first, second):
        pad = f"{port}$tr_io"
        iol = f"{pad}$IOL"
        out = net()
        cell(pad, "TRELLIS_IO", {"B": net(port), "IOLDO": out})
        cell(iol, "SIOLOGIC", {"TXDATA0": first, "TXDATA1": second, "CLK": clocked(iol, glbnet), "IOLDO": out})
        wire(f"{iol}/IOLDO", f"{pad}/IOLDO", 100)
        timing(iol, "SIOLOGIC", (), [("TXDATA0", "CLK", 100, 0), ("TXDATA1", "CLK", 100, 0)])
        return iol

    iol = output("sdram_clk", "$glbnet$clk_sdram", gnd, vcc)
    wire("$PACKER_GND/F", f"{iol}/TXDATA0", 2000)
    wire("$PACKER_VCC/F", f"{iol}/TXDATA1", 2000)
    first, second = (netnames[name]["bits"][0] for name in txc_pattern)
    output("rgmii_txc", "$glbnet$clk_tx90", first, second)
    for port in ["rgmii_txd[0]", "rgmii_txd[1]", "rgmii_txd[2]", "rgmii_txd[3]", "rgmii_tx_ctl"]:
        rise = register(f"{port}_rise", "$glbnet$clk_sys")
        fall = register(f"{port}_fall", "$glbnet$clk_sys")
        iol = output(port, "$glbnet$clk_sys", rise, fall)
        wire(f"{port}_rise/Q", f"{iol}/TXDATA0", tx_route if port == "rgmii_txd[2]" else 700)
        wire(f"{port}_fall/Q", f"{iol}/TXDATA1", 700)

    # RGMII receive
    for port, taps in zip(["rgmii_rxd[0]", "rgmii_rxd[1]", "rgmii_rxd[2]", "rgmii_rxd[3]", "rgmii_rx_ctl"], rx_taps):
        pad = f"{port}$tr_io"
        iol = f"{pad}$IOL"
        pad_out, delayed = net(), net()
        cell(pad, "TRELLIS_IO", {"B": net(port), "O": pad_out})
        clock = clocked(iol, "$glbnet$rgmii_rxc$TRELLIS_IO_IN")
        cell(iol, "SIOLOGIC", {"PADDI": pad_out, "INDD": delayed, "DI": delayed, "CLK": clock, "RXDATA0": net(),
                               "RXDATA1": net()}, {"DELAY.DEL_VALUE": format(taps, "07b")})
        wire(f"{pad}/O", f"{iol}/PADDI", 50)
        wire(f"{iol}/INDD", f"{iol}/DI", 100)
        timing(iol, "SIOLOGIC", [("CLK", "RXDATA0", 500)], [("DI", "CLK", 100, 0)])

    # Write both files
    def escape(name):
        return "".join("\\" + char if char in "[]$" else char for char in name)

    def delay(value):
        return f"({value}:{value}:{value}) ({value}:{value}:{value})"

    lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")', "  (DIVIDER /)",
             "  (TIMESCALE 1ps)", "  (CELL", '    (CELLTYPE "top")', "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
    for source, target, value in sdf_routes:
        lines.append(f"        (INTERCONNECT {escape(source)} {escape(target)} {delay(value)})")
    lines += ["      )", "    )", "  )"]
    for name, kind, paths, checks in sdf_cells:
        lines += ["  (CELL", f'    (CELLTYPE "{kind}")', f"    (INSTANCE {escape(name)})"]
        if paths:
            lines += ["    (DELAY", "      (ABSOLUTE"]
            lines += [f"        (IOPATH {source} {target} {delay(value)})" for source, target, value in paths]
            lines += ["      )", "    )"]
        if checks:
            lines.append("    (TIMINGCHECK")
            for data, clock, setup, hold in checks:
                for edge in ("posedge", "negedge"):
                    lines.append(f"      (SETUPHOLD ({edge} {data}) (posedge {clock}) ({setup}:{setup}:{setup}) "
                                 f"({hold}:{hold}:{hold}))")
            lines.append("    )")
        lines.append("  )")
    lines.append(")")

    sdf = tmp_path / "image.sdf"
    netlist = tmp_path / "image.routed.json"
    sdf.write_text("\n".join(lines) + "\n")
    netlist.write_text(json.dumps({"modules": {"top": {"ports": {}, "netnames": netnames, "cells": cells}}}))
    return [str(sdf), str(netlist)]


def test_io_timing_passes_a_routed_image_within_its_budgets(tmp_path):
    markdown = tmp_path / "io_timing.md"
    assert run(SCRIPT, *image_case(tmp_path), "--markdown", str(markdown)) == 0
    text = markdown.read_text()
    assert "Result: PASS" in text and "| SDRAM read capture, falling to rising edge |" in text


def test_io_timing_fails_each_path_past_its_limit(tmp_path):
    # A half-cycle path of 5.3 ns and an enable at 3.3 ns, both with 0.2 ns of skew
    assert run(SCRIPT, *image_case(tmp_path, dq_route=4600)) == 1
    assert run(SCRIPT, *image_case(tmp_path, enable_route=2000)) == 1

    # TXC in phase with its data, or inverted
    assert run(SCRIPT, *image_case(tmp_path, tx90_cphase=3)) == 1
    assert run(SCRIPT, *image_case(tmp_path, txc_pattern=("$PACKER_GND_NET", "$PACKER_VCC_NET"))) == 1

    # A transmit input past the sys period, a wrong delay line and RXC late enough to break hold
    assert run(SCRIPT, *image_case(tmp_path, tx_route=7600)) == 1
    assert run(SCRIPT, *image_case(tmp_path, rx_taps=(45, 45, 30, 45, 45))) == 1
    assert run(SCRIPT, *image_case(tmp_path, rxc_feed=1300)) == 1


def test_io_timing_stops_on_an_input_it_cannot_read(tmp_path):
    assert run(SCRIPT, *image_case(tmp_path, drop_cell="dq_read_5")) == 2

    # A cut SDF, a line it cannot read, a missing netlist
    arguments = image_case(tmp_path)
    sdf = Path(arguments[0])
    text = sdf.read_text()
    sdf.write_text(text[: len(text) // 2])
    assert run(SCRIPT, *arguments) == 2
    sdf.write_text(text.replace("(IOPATH CLK INFF", "(IOPATH CLK INFF (1:2", 1))
    assert run(SCRIPT, *arguments) == 2
    sdf.write_text(text)
    Path(arguments[1]).unlink()
    assert run(SCRIPT, *arguments) == 2
