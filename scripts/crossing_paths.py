#!/usr/bin/env python3
# Clock crossing paths from the routed SDF

import argparse
import json
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hold_check
from crossing_table import CROSSINGS, PERIODS, domain_of
from hold_check import CheckError

hold_check.PROGRAM = "crossing_paths"
progress = hold_check.progress

DATA_PORTS = {"DI", "M"}
CONVENTIONS = ("Delay is the launch clock arrival plus clock-to-output, interconnect and logic delays, "
               "each at the max value of its SDF triple, less the capture clock arrival at its min value. "
               "The setup time of the capture pin is not included.")


# Synchronizer recognition

def rtl_module(source):
    for part in source.split("|"):
        name = Path(part.rsplit(":", 1)[0]).name
        if name in ("reset_sync.sv", "sync_bit.sv"):
            return name[:-3]
    return None


def data_fanout(timing):
    fanout = defaultdict(list)
    for target, (source, _low, _high) in timing.interconnect.items():
        fanout[source].append(target)
    for source, target, _low, _high in timing.arcs:
        fanout[source].append(target)
    return fanout


def feeds_second_stage(cells, arrivals, fanout, instance):

    # Follow Q through at most one LUT to the data pin of the next sync_bit flop
    clock = arrivals[f"{instance}/CLK"]["net"]
    frontier = [f"{instance}/Q"]
    for _step in range(3):
        following = []
        for pin in frontier:
            for target in fanout.get(pin, ()):
                cell_name, _, port = target.rpartition("/")
                cell = cells[cell_name]
                if cell["type"] == "TRELLIS_FF":
                    if (port in DATA_PORTS and rtl_module(cell["source"]) == "sync_bit"
                            and arrivals.get(f"{cell_name}/CLK", {}).get("net") == clock):
                        return True
                elif cell["type"] == "TRELLIS_COMB":
                    following.append(target)
        frontier = following
    return False


def synchronizer_kind(cells, arrivals, fanout, instance, port):
    cell = cells[instance]
    if cell["type"] != "TRELLIS_FF":
        return None
    module = rtl_module(cell["source"])

    # Every reset_sync stage takes the request on its asynchronous set, and a later stage
    # already holds the set value when the request is released, so all of them count
    if module == "reset_sync" and port == "LSR" and cell["parameters"].get("SRMODE", "").strip() == "ASYNC":
        return "reset_sync set"
    if module == "sync_bit" and port in DATA_PORTS and feeds_second_stage(cells, arrivals, fanout, instance):
        return "sync_bit first stage"
    return None


# Reset synchronizer outputs
# A reset_sync sets its flops at once, at any time, and clears them on its clock, so logic that takes
# their outputs as data can sample them while they change. Every net that a reset_sync flop's output
# reaches through LUTs and global buffers must therefore end on an asynchronous set or reset pin, on the
# next flop of the same reset_sync, on the first flop of a two-flop synchronizer, or on the reset pin of
# a hard block. A data or enable pin is also safe on a flop that the same output, through global buffers
# alone, resets asynchronously: the reset holds that flop while the output is high, and the output falls
# on the flop's clock. The check follows the routed netlist's connections and needs no delays.

FOLLOWED = {"TRELLIS_COMB": None, "DCCA": {"CLKI"}}
RESET_PINS = {"EHXPLLL": {"RST"}}


def srmode(cell):
    return str(cell["parameters"].get("SRMODE", "")).strip()


def is_reset_sync_flop(cell):
    return (cell["type"] == "TRELLIS_FF" and rtl_module(cell["source"]) == "reset_sync"
            and srmode(cell) == "ASYNC")


def net_loads(cells):
    loads = defaultdict(list)
    for name, cell in cells.items():
        for port, net in cell["nets"].items():
            if cell["directions"].get(port) == "input" and not net.startswith("constant"):
                loads[net].append((name, port))
    return loads


def outputs(cell):
    return [net for port, net in cell["nets"].items() if cell["directions"].get(port) == "output"]


def one_input_lut(cell):
    inputs = [port for port, net in cell["nets"].items()
              if cell["directions"].get(port) == "input" and not net.startswith("constant")]
    return cell["type"] == "TRELLIS_COMB" and len(inputs) == 1 and inputs[0] in ("A", "B", "C", "D")


def first_synchronizer_stage(cells, loads, name):

    # The flop's output drives only data pins of flops on its clock, directly or through one buffer
    # or inverter LUT
    cell = cells[name]
    clock = cell["nets"].get("CLK")
    stages = 0
    pending = [(net, 0) for net in outputs(cell)]
    while pending:
        net, luts = pending.pop()
        for load, port in loads.get(net, ()):
            target = cells[load]
            if target["type"] == "TRELLIS_FF" and port in DATA_PORTS and target["nets"].get("CLK") == clock:
                stages += 1
            elif luts == 0 and one_input_lut(target):
                pending.extend((following, 1) for following in outputs(target))
            else:
                return False
    return clock is not None and stages > 0


def reset_sync_loads(cells):
    loads = net_loads(cells)
    sources = sorted(name for name, cell in cells.items() if is_reset_sync_flop(cell))
    if not sources:
        raise CheckError("no reset_sync flop found in the netlist")
    accepted = defaultdict(int)
    violations = []
    for source in sources:
        clock = cells[source]["nets"].get("CLK")

        # The output and its copies behind global buffers
        held = set(outputs(cells[source]))
        pending = list(held)
        while pending:
            for load, port in loads.get(pending.pop(), ()):
                if cells[load]["type"] == "DCCA" and port in FOLLOWED["DCCA"]:
                    for following in outputs(cells[load]):
                        if following not in held:
                            held.add(following)
                            pending.append(following)

        seen = set()
        pending = [(net, 0) for net in outputs(cells[source])]
        while pending:
            net, luts = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, port in loads.get(net, ()):
                target = cells[load]
                kind = target["type"]
                verdict = None
                if kind in FOLLOWED and (FOLLOWED[kind] is None or port in FOLLOWED[kind]):
                    pending.extend((following, luts + (kind == "TRELLIS_COMB")) for following in outputs(target))
                    continue
                if kind == "TRELLIS_FF" and port == "LSR":
                    verdict = "asynchronous set or reset" if srmode(target) == "ASYNC" else None
                    reason = "synchronous set or reset pin"
                elif kind == "TRELLIS_FF" and port in DATA_PORTS | {"CE"}:
                    if srmode(target) == "ASYNC" and target["nets"].get("LSR") in held:
                        verdict = "data or enable pin of a flop that the same reset holds"
                    elif port == "CE":
                        pass
                    elif is_reset_sync_flop(target) and target["nets"].get("CLK") == clock and luts == 0:
                        verdict = "next reset_sync stage"
                    elif first_synchronizer_stage(cells, loads, load):
                        verdict = "synchronizer first stage"
                    reason = f"{port} pin of a flop that is no synchronizer's first stage"
                elif port in RESET_PINS.get(kind, ()):
                    verdict = f"{kind} reset pin"
                else:
                    reason = f"{port} pin of a {kind}"
                if verdict:
                    accepted[verdict] += 1
                else:
                    violations.append({"source": source, "pin": f"{load}/{port}", "luts": luts, "reason": reason})
    return sources, accepted, violations


# Crossing endpoints

def clock_domains(arrivals):
    domains = {}
    for clock in arrivals.values():
        net = clock["net"]
        if net in domains:
            continue
        domain = domain_of(net)
        if domain is None or domain not in PERIODS:
            raise CheckError(f"clock net '{net}' belongs to no known clock domain")
        domains[net] = domain
    return domains


def collect(timing, cells, arrivals, arrival, domains):
    fanout = data_fanout(timing)
    crossings = []
    inputs = []
    skipped = defaultdict(int)
    unreached = []
    for (instance, data_port, clock_port), _hold in timing.checks.items():
        pin = f"{instance}/{data_port}"
        capture = arrivals[f"{instance}/{clock_port}"]
        capture_domain = domains[capture["net"]]
        tags = arrival.get(pin)
        if not tags:
            unreached.append(pin)
            continue

        # Keep the latest arrival from each other domain
        worst = {}
        for tag, (value, _previous) in tags.items():
            delay = value - capture["min"]
            if tag == "~constant":
                skipped[tag[1:]] += 1
                continue
            if tag.startswith("~"):
                inputs.append((delay, pin, capture_domain, tag[1:]))
                continue
            source_domain = domains[tag]
            if source_domain == capture_domain:
                continue
            if source_domain not in worst or delay > worst[source_domain][0]:
                worst[source_domain] = (delay, tag)

        # Record and classify each crossing
        for source_domain, (delay, tag) in worst.items():
            launcher, _steps = hold_check.launching_cell(arrival, arrivals, pin, tag)
            kind = synchronizer_kind(cells, arrivals, fanout, instance, data_port)
            crossings.append({
                "from": source_domain, "to": capture_domain, "delay": delay / 1000, "tag": tag,
                "launch": launcher, "pin": pin, "clock_pin": f"{instance}/{clock_port}", "kind": kind,
                "bound": min(PERIODS[source_domain], PERIODS[capture_domain]),
            })
    if unreached:
        raise CheckError(f"{len(unreached)} endpoints reached by no path, for example {', '.join(unreached[:5])}")
    return crossings, inputs, skipped


def primary_outputs(cells, arrival, domains):
    outputs = []
    for pin, tags in arrival.items():
        cell_name, _, port = pin.rpartition("/")
        cell = cells[cell_name]
        if not hold_check.CELL_TYPES.get(cell["type"], {}).get("primary"):
            continue
        if cell["directions"].get(port) != "input":
            continue
        for tag, (value, _previous) in tags.items():
            if tag == "~constant":
                continue
            source = "primary input" if tag == "~primary input" else domains.get(tag, tag.lstrip("~"))
            outputs.append((value, pin, source))
    return outputs


# Report

def summarize(crossings):
    pairs = {}
    for crossing in crossings:
        key = (crossing["from"], crossing["to"])
        pair = pairs.setdefault(key, {"endpoints": 0, "synchronizers": 0, "bounded": None, "synchronizer": None,
                                      "over": 0, "documented": key in CROSSINGS})
        pair["endpoints"] += 1
        if crossing["kind"]:
            pair["synchronizers"] += 1
            if pair["synchronizer"] is None or crossing["delay"] > pair["synchronizer"]["delay"]:
                pair["synchronizer"] = crossing
            continue
        if crossing["delay"] >= crossing["bound"]:
            pair["over"] += 1
        if pair["bounded"] is None or crossing["delay"] > pair["bounded"]["delay"]:
            pair["bounded"] = crossing
    for pair in pairs.values():
        if not pair["documented"]:
            pair["result"] = "UNDOCUMENTED"
        elif pair["over"]:
            pair["result"] = "OVER"
        else:
            pair["result"] = "ok"
    return pairs


def report(crossings, inputs, outputs, skipped, arrival, arrivals, domains):
    print(CONVENTIONS)
    low = min(clock["min"] for clock in arrivals.values())
    high = max(clock["max"] for clock in arrivals.values())
    print(f"clock arrival at the {len(arrivals)} clock pins: {low / 1000:.3f} to {high / 1000:.3f} ns")
    for net, domain in sorted(domains.items(), key=lambda item: item[1]):
        print(f"clock domain {domain}: {net}, {PERIODS[domain]:.3f} ns")

    # List every crossing endpoint
    print(f"crossing endpoint paths: {len(crossings)}")
    for crossing in sorted(crossings, key=lambda item: (item["from"], item["to"], -item["delay"])):
        if crossing["kind"]:
            verdict = f"synchronizer input ({crossing['kind']})"
        else:
            verdict = "ok" if crossing["delay"] < crossing["bound"] else "OVER"
            verdict = f"{verdict}, bound {crossing['bound']:.3f} ns"
        print(f"  {crossing['from']:>8} -> {crossing['to']:<8} {crossing['delay']:7.3f} ns  {verdict}  "
              f"{crossing['launch']} -> {crossing['pin']}")

    # Show the worst bounded paths in full
    bounded = sorted((item for item in crossings if not item["kind"]),
                     key=lambda item: item["delay"] - item["bound"], reverse=True)
    for rank, crossing in enumerate(bounded[:3], 1):
        capture = arrivals[crossing["clock_pin"]]["min"]
        print(f"worst bounded path {rank}: {crossing['from']} -> {crossing['to']}, "
              f"{crossing['delay']:.3f} ns of {crossing['bound']:.3f} ns, "
              f"capture clock arrival {capture / 1000:.3f} ns taken off")
        _launcher, steps = hold_check.launching_cell(arrival, arrivals, crossing["pin"], crossing["tag"])
        for text in hold_check.format_path(steps):
            print(text)

    # List the paths that are not judged
    print(f"paths from primary inputs and other unclocked sources to sequential endpoints (not judged): {len(inputs)}")
    for delay, pin, domain, source in sorted(inputs, reverse=True):
        print(f"  {delay / 1000:7.3f} ns  {pin} (from {source}, captured in {domain})")
    print(f"paths to primary outputs (not judged): {len(outputs)}")
    for delay, pin, source in sorted(outputs, reverse=True):
        print(f"  {delay / 1000:7.3f} ns  {pin} (from {source})")
    for kind, count in sorted(skipped.items()):
        print(f"endpoint paths from {kind} sources (not listed): {count}")

    # Summarize each domain pair
    pairs = summarize(crossings)
    print("domain pairs:")
    for (source, target), pair in sorted(pairs.items()):
        worst = pair["bounded"]
        bounded_text = (f"worst bounded {worst['delay']:.3f} ns of {worst['bound']:.3f} ns"
                        if worst else "no bounded path")
        synchronizer = pair["synchronizer"]
        synchronizer_text = (f"worst synchronizer input {synchronizer['delay']:.3f} ns"
                             if synchronizer else "no synchronizer input")
        print(f"  {source:>8} -> {target:<8} {pair['endpoints']:4d} endpoints, {pair['synchronizers']:3d} "
              f"synchronizer inputs, {bounded_text}, {synchronizer_text}: {pair['result']}")
        if not pair["documented"]:
            print(f"  {source} -> {target} is not a documented crossing")
    return pairs, bounded


def report_resets(sources, accepted, violations):
    print(f"reset_sync flops: {len(sources)}, their outputs reach {sum(accepted.values()) + len(violations)} pins")
    for verdict, count in sorted(accepted.items()):
        print(f"  {count:6d} {verdict}")
    print(f"reset_sync outputs read as data: {len(violations)}")
    for violation in violations:
        print(f"  DATA  {violation['source']} -> {violation['pin']} through {violation['luts']} LUTs: "
              f"{violation['reason']}")


def write_markdown(path, pairs, bounded, crossings, sdf_path, verdict, resets):
    with open(path, "w") as handle:
        handle.write("# Clock crossing paths\n\n")
        handle.write(f"Generated by scripts/crossing_paths.py from `{sdf_path}`. {CONVENTIONS}\n\n")
        handle.write("| From | To | Endpoints | Synchronizer inputs | Worst bounded path (ns) | Bound (ns) "
                     "| Worst bounded endpoint | Worst synchronizer input (ns) | Result |\n")
        handle.write("|---|---|---:|---:|---:|---:|---|---:|---|\n")
        for (source, target), pair in sorted(pairs.items()):
            worst = pair["bounded"]
            synchronizer = pair["synchronizer"]
            delay = f"{worst['delay']:.3f}" if worst else "none"
            bound = f"{worst['bound']:.3f}" if worst else f"{min(PERIODS[source], PERIODS[target]):.3f}"
            endpoint = f"`{worst['pin']}`" if worst else ""
            synchronizer_delay = f"{synchronizer['delay']:.3f}" if synchronizer else "none"
            handle.write(f"| {source} | {target} | {pair['endpoints']} | {pair['synchronizers']} | {delay} | {bound} "
                         f"| {endpoint} | {synchronizer_delay} | {pair['result']} |\n")

        handle.write("\n## Worst bounded paths\n\n")
        handle.write("| From | To | Delay (ns) | Bound (ns) | Margin (ns) | Launching cell | Capture pin |\n")
        handle.write("|---|---|---:|---:|---:|---|---|\n")
        for crossing in bounded[:10]:
            margin = crossing["bound"] - crossing["delay"]
            handle.write(f"| {crossing['from']} | {crossing['to']} | {crossing['delay']:.3f} "
                         f"| {crossing['bound']:.3f} | {margin:.3f} | `{crossing['launch']}` | `{crossing['pin']}` |\n")
        sources, accepted, violations = resets
        handle.write("\n## Reset synchronizer outputs\n\n")
        handle.write(f"The outputs of {len(sources)} reset_sync flops reach "
                     f"{sum(accepted.values()) + len(violations)} pins through LUTs and global buffers.\n\n")
        handle.write("| Load | Pins |\n|---|---:|\n")
        for kind, count in sorted(accepted.items()):
            handle.write(f"| {kind} | {count} |\n")
        handle.write(f"| read as data | {len(violations)} |\n")
        if violations:
            handle.write("\n| reset_sync flop | Pin | LUTs | Why |\n|---|---|---:|---|\n")
            for violation in violations:
                handle.write(f"| `{violation['source']}` | `{violation['pin']}` | {violation['luts']} "
                             f"| {violation['reason']} |\n")
        handle.write(f"\nResult: {verdict}, {len(crossings)} crossing endpoint paths, "
                     f"{sum(1 for item in crossings if item['kind'])} of them synchronizer inputs, "
                     f"{len(violations)} reset_sync output pins read as data.\n")


def main():
    parser = argparse.ArgumentParser(description="Max-delay report of every clock crossing from nextpnr's SDF")
    parser.add_argument("sdf")
    parser.add_argument("netlist", help="routed JSON written by nextpnr")
    parser.add_argument("--markdown", metavar="FILE")
    arguments = parser.parse_args()
    start = time.time()

    def measure():
        cells = hold_check.load_netlist(arguments.netlist)
        timing = hold_check.read_sdf(arguments.sdf, cells)
        arrivals = hold_check.clock_arrivals(timing, cells)
        domains = clock_domains(arrivals)
        progress(f"{len(arrivals)} clock pins on {len(domains)} clock nets")
        arrival = hold_check.propagate(timing, cells, arrivals, latest=True)
        progress("latest arrivals propagated, collecting crossings")
        crossings, inputs, skipped = collect(timing, cells, arrivals, arrival, domains)
        outputs = primary_outputs(cells, arrival, domains)
        if not crossings:
            raise CheckError("no clock crossing found")
        progress(f"{len(crossings)} crossing endpoint paths, {len(inputs)} from unclocked sources, "
                 f"{len(outputs)} to primary outputs")
        pairs, bounded = report(crossings, inputs, outputs, skipped, arrival, arrivals, domains)
        resets = reset_sync_loads(cells)
        report_resets(*resets)
        return pairs, bounded, crossings, resets

    measured = hold_check.guarded("crossing_paths", measure)
    if measured is None:
        return 2
    pairs, bounded, crossings, resets = measured

    over = sum(pair["over"] for pair in pairs.values())
    undocumented = sum(1 for pair in pairs.values() if not pair["documented"])
    read_as_data = len(resets[2])
    verdict = "PASS" if over == 0 and undocumented == 0 and read_as_data == 0 else "FAIL"
    if arguments.markdown:
        write_markdown(arguments.markdown, pairs, bounded, crossings, arguments.sdf, verdict, resets)
    print(f"result: {verdict}, {len(pairs)} domain pairs, {len(crossings)} crossing endpoint paths, "
          f"{sum(pair['synchronizers'] for pair in pairs.values())} synchronizer inputs, {over} bounded paths "
          f"at or over the bound, {undocumented} undocumented pairs, {read_as_data} reset_sync output pins "
          f"read as data, {time.time() - start:.1f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
