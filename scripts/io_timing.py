#!/usr/bin/env python3
# I/O timing of the routed image

import argparse
import sys
import time

import routed_io
from hold_check import GLOBAL_CLOCK_SKEW_NS, guarded
from routed_io import CheckError, bit_of, port_bits, route, say

routed_io.NAME = "io_timing"

SYS_CLOCK = "$glbnet$clk_sys"
TX90_CLOCK = "$glbnet$clk_tx90"
RX_CLOCK = "$glbnet$rgmii_rxc$TRELLIS_IO_IN"

# SDRAM, I/O timing budgets
SDRAM_HALF_PERIOD_NS = 5.0

# RGMII transmit, I/O timing budgets
SYS_PERIOD_NS = 8.0
TX_LAG_NS = 2.0
TX_OUTPUT_SKEW_NS = 0.4
TX_BOARD_SKEW_NS = 0.2
PHY_SETUP_NS = 1.0
PHY_HOLD_NS = 0.8

# RGMII receive, I/O timing budgets
RX_VALID_NS = 1.2
RX_BOARD_SKEW_NS = 0.2
IDDR_SETUP_NS = 0.305
IDDR_HOLD_NS = 0.197
TAP_STEP_NS = 0.025
RX_DELAY_TAPS = 45

# Bound on the global network's delay from the RXC buffer to the IDDRX1F clock pins
# The SDF gives that network 0. The upper end counts its route (44 rows and 13 columns) as general
# routing at the slowest span-6 wire delays of the Trellis database.
RX_NETWORK_NS = (0.0, 1.72 + 0.43)

NOT_GIVEN = [
    "the clock insertion delay of every global network, which the SDF gives as 0",
    "the delay of the PIO buffers and of the ODDRX1F outputs, which carry no delay in the SDF",
    "the DELAYG of the RGMII inputs, whose tap step is assumed",
    "setup and hold at the DQ input flip-flops, which take PADDI with no arc or check in the SDF",
    "the IDDRX1F outputs into the fabric, which nextpnr times within the rx clock",
]


def constant_of(names, cell, port):
    bits = cell["connections"].get(port, [])
    if len(bits) != 1:
        return None
    if bits[0] in ("0", "1"):
        return int(bits[0])
    return {"$PACKER_GND_NET": 0, "$PACKER_VCC_NET": 1}.get(names.get(bits[0]))


# Clock arrival at a pin, from the input of its global buffer
def clock_arrival(sdf, pin):
    source, _low, high = route(sdf, pin)
    buffer = source.rpartition("/")[0]
    if sdf["cells"].get(buffer) != "DCCA":
        raise CheckError(f"the clock of {pin} comes from {source}, not from a DCC")
    inside = sdf["iopath"].get((buffer, "CLKI", "CLKO"), (0.0, 0.0))[1]
    feed_source, _low, feed = route(sdf, f"{buffer}/CLKI")
    return high, high + inside + feed, feed_source


def output_cell(top, sdf, pads, label, bit):
    pad = pads.get(bit)
    if pad is None:
        raise CheckError(f"{label} has no PIO cell")
    source, _low, to_pad = route(sdf, f"{pad}/IOLDO")
    cell_name, _, pin = source.rpartition("/")
    cell = top["cells"].get(cell_name)
    if cell is None or cell["type"] not in routed_io.IO_LOGIC or pin != "IOLDO":
        raise CheckError(f"{label} is driven from {source}, not from the output of an I/O cell")
    return cell_name, cell, to_pad


# Forwarded clock, an ODDRX1F with constant inputs
def forwarded_clock(top, names, sdf, pads, port, clock, first, second):
    bits = port_bits(top, port)
    if len(bits) != 1:
        raise CheckError(f"the routed netlist has no single-bit port {port}")
    cell_name, cell, to_pad = output_cell(top, sdf, pads, port, bits[0])
    pattern = (constant_of(names, cell, "TXDATA0"), constant_of(names, cell, "TXDATA1"))
    net = names.get(bit_of(cell, "CLK"))
    met = net == clock and pattern == (first, second)
    say(f"{'met' if met else 'FAIL'} {port} leaves {cell_name} on {net} with D0 {pattern[0]} and D1 "
        f"{pattern[1]}, expected {clock} with D0 {first} and D1 {second}")
    return met, cell_name, to_pad


# Phase of one PLL output against another, from the routed cell's parameters
# Only PLL 2 drives sys and tx90, and its reference is the 25 MHz oscillator.
REFERENCE_MHZ = 25.0


def pll_lag(top, names, early_net, late_net):
    for name, cell in top["cells"].items():
        if cell["type"] != "EHXPLLL":
            continue
        outputs = {names.get(bit_of(cell, port)): port for port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")}
        if early_net not in outputs or late_net not in outputs:
            continue
        parameters = cell["parameters"]

        def number(key):
            return int(parameters[key], 2)

        feedback = parameters.get("FEEDBK_PATH")
        if feedback not in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            raise CheckError(f"{name} takes its feedback from {feedback}, which this check cannot follow")
        vco_mhz = REFERENCE_MHZ * number("CLKFB_DIV") * number(f"{feedback}_DIV") / number("CLKI_DIV")

        # CPHASE counts VCO cycles from DIV - 1 and FPHASE eighths of a cycle
        def phase(port):
            return number(f"{port}_CPHASE") - (number(f"{port}_DIV") - 1) + number(f"{port}_FPHASE") / 8

        lag = (phase(outputs[late_net]) - phase(outputs[early_net])) * 1e6 / vco_mhz
        return name, lag, vco_mhz
    raise CheckError(f"no PLL drives both {early_net} and {late_net}")


# SDRAM read capture, output enables and CK
def check_sdram(top, names, loads, sdf, pads, skew):
    say("SDRAM read capture, falling edge into the fabric")
    capture = routed_io.check_capture(top, names, loads, sdf, SDRAM_HALF_PERIOD_NS, skew=skew)
    say("SDRAM DQ output enables")
    enables = routed_io.check_enables(top, sdf, routed_io.ENABLE_LIMIT_NS, skew=skew)
    say("SDRAM CK forwarding")
    forwarded, _cell, _to_pad = forwarded_clock(top, names, sdf, pads, "sdram_clk", routed_io.SDRAM_CLOCK, 0, 1)
    return capture, enables, forwarded


# RGMII transmit
def check_transmit(top, names, sdf, pads, skew):
    say("RGMII transmit")
    pll, lag, vco_mhz = pll_lag(top, names, "clk_sys", "clk_tx90")
    lag_met = abs(lag - TX_LAG_NS * 1000.0) < 1.0
    say(f"{'met' if lag_met else 'FAIL'} tx90 lags sys by {lag / 1000:.3f} ns in {pll} (VCO {vco_mhz:.1f} MHz), "
        f"expected {TX_LAG_NS:.3f} ns")
    forwarded, txc_cell, txc_to_pad = forwarded_clock(top, names, sdf, pads, "rgmii_txc", TX90_CLOCK, 1, 0)
    _global, txc_clock, _feed = clock_arrival(sdf, f"{txc_cell}/CLK")

    lanes = []
    inputs = []
    for port in ("rgmii_txd", "rgmii_tx_ctl"):
        bits = port_bits(top, port)
        if len(bits) != (4 if port == "rgmii_txd" else 1):
            raise CheckError(f"the routed netlist has {len(bits)} bits of {port}")
        for index, bit in enumerate(bits):
            label = f"{port}[{index}]" if port == "rgmii_txd" else port
            cell_name, cell, to_pad = output_cell(top, sdf, pads, label, bit)
            net = names.get(bit_of(cell, "CLK"))
            if net != SYS_CLOCK:
                raise CheckError(f"{label} leaves {cell_name} on {net}, not on {SYS_CLOCK}")
            _global, data_clock, _feed = clock_arrival(sdf, f"{cell_name}/CLK")
            lanes.append((label, data_clock + to_pad))

            # Data from the fabric into both halves of the ODDRX1F, a full sys cycle
            for half in ("TXDATA0", "TXDATA1"):
                arrival, chain = routed_io.register_arrival(sdf, f"{cell_name}/{half}")
                setup = sdf["setup"].get((cell_name, half, "CLK"))
                if setup is None:
                    raise CheckError(f"the SDF has no setup check at {cell_name}/{half}")
                inputs.append(((arrival + setup[0]) / 1000 + skew, f"{label} {half}", chain[0]))

    # TXC edge against the data at the pins
    offsets = [(lag + txc_clock + txc_to_pad - arrival) / 1000 for _label, arrival in lanes]
    skews = TX_OUTPUT_SKEW_NS + TX_BOARD_SKEW_NS
    setup_margin = min(offsets) - skews - PHY_SETUP_NS
    hold_margin = SYS_PERIOD_NS / 2 - max(offsets) - skews - PHY_HOLD_NS
    say(f"TXC edge {min(offsets):.3f} to {max(offsets):.3f} ns after its data leave, from the PLL phase and the "
        f"routed clock and output delays ({(txc_clock + txc_to_pad) / 1000:.3f} ns for TXC, "
        f"{min(a for _l, a in lanes) / 1000:.3f} to {max(a for _l, a in lanes) / 1000:.3f} ns for the data)")
    pins_met = setup_margin >= 0 and hold_margin >= 0
    say(f"{'met' if pins_met else 'FAIL'} PHY setup margin {setup_margin:.3f} ns and hold margin {hold_margin:.3f} "
        f"ns, with {skews:.3f} ns of assumed output and board skew")

    inputs.sort()
    worst, pin, source = inputs[-1]
    inputs_met = worst <= SYS_PERIOD_NS
    say(f"{'met' if inputs_met else 'FAIL'} fabric into the ODDRX1F: {len(inputs)} inputs, {inputs[0][0]:.3f} to "
        f"{worst:.3f} ns with {skew:.3f} ns of clock skew, worst {pin} from {source}, against {SYS_PERIOD_NS:.3f} ns")
    failed = sum(not met for met in (lag_met, forwarded, pins_met, inputs_met))
    return {"failed": failed, "lag": lag / 1000, "lag_met": lag_met, "forwarded": forwarded, "offsets": offsets,
            "setup_margin": setup_margin, "hold_margin": hold_margin, "pins_met": pins_met,
            "inputs": len(inputs), "inputs_low": inputs[0][0], "inputs_worst": worst, "inputs_pin": pin,
            "inputs_met": inputs_met}


# RGMII receive
def check_receive(top, names, sdf, pads, taps_expected):
    say("RGMII receive")
    rxc = port_bits(top, "rgmii_rxc")
    if len(rxc) != 1 or rxc[0] not in pads:
        raise CheckError("the routed netlist has no rgmii_rxc pad")
    rxc_pad = pads[rxc[0]]
    paddi = {bit_of(cell, "PADDI"): name for name, cell in top["cells"].items()
             if cell["type"] in routed_io.IO_LOGIC}

    lanes = []
    for port in ("rgmii_rxd", "rgmii_rx_ctl"):
        bits = port_bits(top, port)
        if len(bits) != (4 if port == "rgmii_rxd" else 1):
            raise CheckError(f"the routed netlist has {len(bits)} bits of {port}")
        for index, bit in enumerate(bits):
            label = f"{port}[{index}]" if port == "rgmii_rxd" else port
            pad = pads.get(bit)
            if pad is None:
                raise CheckError(f"{label} has no PIO cell")
            cell_name = paddi.get(bit_of(top["cells"][pad], "O"))
            if cell_name is None:
                raise CheckError(f"{label} reaches no I/O cell")
            cell = top["cells"][cell_name]
            if bit_of(cell, "DI") is None or bit_of(cell, "DI") != bit_of(cell, "INDD"):
                raise CheckError(f"{label} is not captured through the delay line of {cell_name}")
            net = names.get(bit_of(cell, "CLK"))
            if net != RX_CLOCK:
                raise CheckError(f"{label} is captured in {cell_name} on {net}, not on {RX_CLOCK}")
            taps = int(cell["parameters"].get("DELAY.DEL_VALUE", "0"), 2)

            to_cell = route(sdf, f"{cell_name}/PADDI", f"{pad}/O")[2]
            inside = sdf["iopath"].get((cell_name, "PADDI", "INDD"), (0.0, 0.0))[1]
            into = route(sdf, f"{cell_name}/DI", f"{cell_name}/INDD")[2]
            network, clock, feed_source = clock_arrival(sdf, f"{cell_name}/CLK")
            if feed_source != f"{rxc_pad}/O":
                raise CheckError(f"the clock of {cell_name} is fed from {feed_source}, not from the RXC pad")
            if network != 0:
                raise CheckError(f"the SDF gives the rx global network {network / 1000:.3f} ns at {cell_name}, "
                                 "which the assumed bound on its delay already covers")
            setup = max(sdf["setup"].get((cell_name, "DI", "CLK"), (0.0,))[0] / 1000, IDDR_SETUP_NS)
            hold = max(sdf["hold"].get((cell_name, "DI", "CLK"), (0.0,))[0] / 1000, IDDR_HOLD_NS)
            data = (to_cell + inside + into) / 1000
            lanes.append({"label": label, "taps": taps, "data": data, "clock": clock / 1000,
                          "routed": clock / 1000 - data, "setup": setup, "hold": hold})

    wrong_taps = [lane["label"] for lane in lanes if lane["taps"] != taps_expected]
    taps_met = not wrong_taps
    say(f"{'met' if taps_met else 'FAIL'} delay lines: {', '.join(str(lane['taps']) for lane in lanes)} taps, "
        f"expected {taps_expected}")

    # Capture window at the IDDRX1F, with the global network's delay assumed
    # X is the clock's arrival after the data's, both from their pads and without the delay line.
    middle = sum(RX_NETWORK_NS) / 2
    window = RX_VALID_NS - RX_BOARD_SKEW_NS
    results = []
    for lane in lanes:
        delay_line = lane["taps"] * TAP_STEP_NS
        low_network = delay_line + lane["setup"] - window - lane["routed"]
        high_network = window + delay_line - lane["hold"] - lane["routed"]
        x_middle = lane["routed"] + middle
        setup_margin = window + x_middle - delay_line - lane["setup"]
        hold_margin = window - x_middle + delay_line - lane["hold"]
        results.append((min(setup_margin, hold_margin), lane, setup_margin, hold_margin, low_network, high_network))
        say(f"{lane['label']:<13} data {lane['data']:.3f} ns, clock {lane['clock']:.3f} ns, X {lane['routed']:.3f} ns "
            f"from the SDF, {x_middle:.3f} ns with {middle:.3f} ns of network; setup {setup_margin:.3f} ns, "
            f"hold {hold_margin:.3f} ns; both met for a network delay of {low_network:.3f} to {high_network:.3f} ns")
    worst = min(results, key=lambda item: item[0])
    window_met = worst[0] >= 0
    low = max(item[4] for item in results)
    high = min(item[5] for item in results)
    say(f"{'met' if window_met else 'FAIL'} capture window at the middle of the assumed network delay "
        f"({middle:.3f} ns): least margin {worst[0]:.3f} ns on {worst[1]['label']}")
    if low > RX_NETWORK_NS[0] or high < RX_NETWORK_NS[1]:
        say(f"the window closes only for a network delay of {low:.3f} to {high:.3f} ns, inside the assumed "
            f"{RX_NETWORK_NS[0]:.3f} to {RX_NETWORK_NS[1]:.3f} ns, so it rests on the middle of that bound")
    failed = sum(not met for met in (taps_met, window_met))
    return {"failed": failed, "lanes": lanes, "taps_met": taps_met, "window_met": window_met, "middle": middle,
            "setup_margin": min(item[2] for item in results), "hold_margin": min(item[3] for item in results),
            "network_low": low, "network_high": high}


def verdict(met):
    return "met" if met else "FAIL"


def write_markdown(path, sdf_path, netlist_path, capture, enables, forwarded, transmit, receive, passed):
    lanes = receive["lanes"]
    routed = [lane["routed"] for lane in lanes]
    rows = [
        ("SDRAM read capture, falling to rising edge", f"{capture['paths']} paths, {capture['low']:.3f} to "
         f"{capture['worst']:.3f} ns, worst `{capture['register']}`", f"{capture['limit']:.3f}",
         f"{capture['limit'] - capture['worst']:.3f}", verdict(capture["worst"] <= capture["limit"])),
        ("SDRAM read capture hold", "half a period after the rising edge", "0", f"{capture['hold_slack']:.3f}",
         verdict(capture["hold_slack"] >= 0)),
        ("DQ output enable at the PIO", f"{enables['registers']} registers, {enables['low']:.3f} to "
         f"{enables['worst']:.3f} ns, worst `{enables['pin']}`", f"{enables['limit']:.3f}",
         f"{enables['limit'] - enables['worst']:.3f}", verdict(not enables["failed"])),
        ("SDRAM CK", "ODDRX1F on sdram, rising at the falling edge", "", "", verdict(forwarded)),
        ("RGMII TXC lag behind the data clock", f"{transmit['lag']:.3f} ns from the PLL phase", f"{TX_LAG_NS:.3f}",
         "", verdict(transmit["lag_met"] and transmit["forwarded"])),
        ("RGMII TXC against TXD and TX_CTL at the pins", f"{min(transmit['offsets']):.3f} to "
         f"{max(transmit['offsets']):.3f} ns", "setup 1.0, hold 0.8",
         f"{transmit['setup_margin']:.3f} and {transmit['hold_margin']:.3f}", verdict(transmit["pins_met"])),
        ("RGMII fabric into the ODDRX1F", f"{transmit['inputs']} inputs, {transmit['inputs_low']:.3f} to "
         f"{transmit['inputs_worst']:.3f} ns", f"{SYS_PERIOD_NS:.3f}",
         f"{SYS_PERIOD_NS - transmit['inputs_worst']:.3f}", verdict(transmit["inputs_met"])),
        ("RGMII receive delay lines", ", ".join(str(lane["taps"]) for lane in lanes) + " taps",
         f"{RX_DELAY_TAPS}", "", verdict(receive["taps_met"])),
        ("RGMII receive window at the IDDRX1F", f"X {min(routed):.3f} to {max(routed):.3f} ns from the SDF, plus "
         f"{receive['middle']:.3f} ns of network (assumed)", "setup and hold 0",
         f"{receive['setup_margin']:.3f} and {receive['hold_margin']:.3f}", verdict(receive["window_met"])),
    ]
    with open(path, "w") as handle:
        handle.write("# I/O timing of the routed image\n\n")
        handle.write(f"Generated by scripts/io_timing.py from `{sdf_path}` and `{netlist_path}`. Delays are the "
                     "SDF's maximum values, and its minimum values for the hold slack. "
                     f"{capture['skew']:.3f} ns of clock skew is added to every SDRAM path, because the SDF gives "
                     "every global clock pin 0. Figures marked assumed come from the I/O timing budgets.\n\n")
        handle.write("| Path | Routed figure | Limit (ns) | Margin (ns) | Result |\n|---|---|---:|---:|---|\n")
        for row in rows:
            handle.write("| " + " | ".join(row) + " |\n")
        handle.write("\n## RGMII receive pins\n\n")
        handle.write("| Pin | Taps | Data, pad to DI (ns) | Clock, pad to CLK (ns) | X from the SDF (ns) |\n"
                     "|---|---:|---:|---:|---:|\n")
        for lane in lanes:
            handle.write(f"| {lane['label']} | {lane['taps']} | {lane['data']:.3f} | {lane['clock']:.3f} "
                         f"| {lane['routed']:.3f} |\n")
        handle.write(f"\nThe window closes for a global network delay of {receive['network_low']:.3f} to "
                     f"{receive['network_high']:.3f} ns, against the assumed bound of {RX_NETWORK_NS[0]:.3f} to "
                     f"{RX_NETWORK_NS[1]:.3f} ns.\n\n")
        handle.write("Not given by the SDF, so taken from the budgets: " + "; ".join(NOT_GIVEN) + ".\n\n")
        handle.write(f"Result: {'PASS' if passed else 'FAIL'}.\n")


def main():
    parser = argparse.ArgumentParser(description="Hold the routed image's I/O paths to the I/O timing budgets.")
    parser.add_argument("sdf")
    parser.add_argument("netlist", help="routed JSON written by nextpnr")
    parser.add_argument("--markdown", metavar="FILE")
    parser.add_argument("--clock-skew", type=float, default=GLOBAL_CLOCK_SKEW_NS,
                        help="skew between two pins of one global clock, ns, added to every SDRAM path")
    parser.add_argument("--rx-taps", type=int, default=RX_DELAY_TAPS, help="expected DEL_VALUE of each RGMII input")
    arguments = parser.parse_args()
    start = time.time()

    def measure():
        top, names, loads = routed_io.read_netlist(arguments.netlist)
        sdf = routed_io.read_sdf(arguments.sdf)
        pads = routed_io.pads_by_pin(top)
        checked = check_sdram(top, names, loads, sdf, pads, arguments.clock_skew)
        transmit = check_transmit(top, names, sdf, pads, arguments.clock_skew)
        receive = check_receive(top, names, sdf, pads, arguments.rx_taps)
        return checked, transmit, receive

    measured = guarded("io_timing", measure)
    if measured is None:
        return 2
    (capture, enables, forwarded), transmit, receive = measured

    failed = capture["failed"] + enables["failed"] + (not forwarded) + transmit["failed"] + receive["failed"]
    if arguments.markdown:
        write_markdown(arguments.markdown, arguments.sdf, arguments.netlist, capture, enables, forwarded, transmit,
                       receive, failed == 0)
    say("not checked: " + "; ".join(NOT_GIVEN))
    say(f"{'passed' if failed == 0 else f'FAIL {failed} checks failed'} in {time.time() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
