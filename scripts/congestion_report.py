#!/usr/bin/env python3
# Route congestion per floorplan region

import argparse
import ast
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from draw_placement import write_png  # noqa: E402

ITERATION = re.compile(r"iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+)")
HEATMAPS = ("congestion_by_coordinate", "congestion_by_wiretype", "utilisation_by_wiretype", "congestion_by_net")

# Units by the hierarchy of a net's driving cell
UNITS = [(f"estimator {index}", (f"core.estimators[{index}].",)) for index in range(4)] + \
        [(f"ring {index}", (f"core.corr.rings.rings[{index}].",)) for index in range(4)] + [
    ("ring writer and event FIFOs", ("core.corr.rings.", "core.corr.writer.", "core.corr.events[")),
    ("correlator engines", ("core.corr.correlators.",)),
    ("predictors", ("core.corr.predictors.",)),
    ("capture, blanking, statistics, corr registers, PPS",
     ("core.corr.capture.", "core.corr.blank.", "core.corr.statistics.", "core.corr.registers.", "core.corr.pps.")),
    ("network unit", ("core.net.",)),
    ("SDRAM snapshot", ("core.snapshot.",)),
]
OTHER_UNIT = "top level, supervisor and constants"

SCALE = 4
WHITE = (255, 255, 255)
OUTLINE = (120, 120, 120)
RAMP = [(255, 245, 170), (250, 180, 60), (225, 80, 30), (140, 20, 20), (60, 0, 40)]


class CannotRun(Exception):
    pass


def unit_of(name):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return OTHER_UNIT


def read_floorplan(path):
    """Region rectangles from the constants of the floorplan script."""
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    constants = {}
    for node in ast.parse(open(path).read()).body:
        if not isinstance(node, ast.Assign) or len(node.targets) != 1:
            continue
        target = node.targets[0]
        try:
            value = ast.literal_eval(node.value)
        except ValueError:
            continue
        if isinstance(target, ast.Name):
            constants[target.id] = value
        elif isinstance(target, ast.Tuple) and all(isinstance(item, ast.Name) for item in target.elts):
            constants.update(zip((item.id for item in target.elts), value))
    missing = [name for name in ("COLUMNS", "CORRELATOR_COLUMNS", "TOP", "BOTTOM") if name not in constants]
    if missing:
        raise CannotRun(f"{path} sets no {', '.join(missing)}, so the regions are unknown")
    regions = [("correlators", tuple(constants["CORRELATOR_COLUMNS"]))]
    regions += [(f"estimator{index}", tuple(columns)) for index, columns in enumerate(constants["COLUMNS"])]
    return regions, (constants["TOP"], constants["BOTTOM"])


def bands(regions, width):
    """Disjoint column bands, each named by the regions that hold it."""
    result = []
    for x in range(width):
        members = " and ".join(name for name, (left, right) in regions if left <= x <= right)
        if result and result[-1][0] == members and result[-1][2] == x - 1:
            result[-1][2] = x
        elif members:
            result.append([members, x, x])
    return [(name, left, right) for name, left, right in result]


def band_of(band_list, rows, x, y):
    if rows[0] <= y <= rows[1]:
        for name, left, right in band_list:
            if left <= x <= right:
                return name
    return "outside the regions"


def numbers(line, path, number):
    fields = line.strip().rstrip(",").split(",")
    try:
        return [int(field) for field in fields]
    except ValueError:
        raise CannotRun(f"{path} line {number}: cannot read {line.strip()[:60]!r}")


def read_coordinates(path):
    with open(path) as handle:
        matrix = [numbers(line, path, number) for number, line in enumerate(handle, 1) if line.strip()]
    if not matrix or len({len(column) for column in matrix}) != 1:
        raise CannotRun(f"{path} is not a rectangular grid")
    return matrix


def read_histogram(path):
    """Wires of each type by the number of nets bound to them."""
    with open(path) as handle:
        lines = handle.readlines()
    if not lines or not lines[0].startswith("type,"):
        raise CannotRun(f"{path} has no header line")
    histogram = {}
    for number, line in enumerate(lines[1:], 2):
        if line.strip():
            name, _, rest = line.partition(",")
            histogram[name] = numbers(rest, path, number)
    return histogram


def read_counts(path):
    """One count per wire type or net."""
    counts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            name, _, rest = line.strip().rpartition(",")
            if not name:
                raise CannotRun(f"{path} line {number}: cannot read {line.strip()[:60]!r}")
            counts[name] = numbers(rest, path, number)[0]
    return counts


def read_log(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    text = open(path, errors="replace").read()
    progress = {int(found[0]): tuple(int(value) for value in found[1:]) for found in ITERATION.findall(text)}
    if not progress:
        raise CannotRun(f"{path} holds no router iteration")
    return progress, "Router2 time" in text


def read_drivers(path):
    """Unit of the driving cell of every net of a placed or routed netlist."""
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as handle:
        modules = json.load(handle).get("modules", {})
    if len(modules) != 1:
        raise CannotRun(f"{path} holds {len(modules)} modules, expected the one placed top")
    module = next(iter(modules.values()))
    driver_of_bit = {}
    for name, cell in module.get("cells", {}).items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) == "output":
                for bit in bits:
                    driver_of_bit[bit] = name
    units = {}
    for net, data in module.get("netnames", {}).items():
        bits = data.get("bits", [])
        if len(bits) == 1 and bits[0] in driver_of_bit:
            units[net] = unit_of(driver_of_bit[bits[0]])
    if not units:
        raise CannotRun(f"{path} gives no net a driving cell")
    return units


def check_iteration(iteration, progress, coordinates, histogram, utilisation, by_net):
    """Hold each heatmap to the router's own line for the iteration."""
    wires, overused, overuse = progress
    totals = [0] * max(len(counts) for counts in histogram.values())
    for counts in histogram.values():
        for bound, count in enumerate(counts):
            totals[bound] += count
    found = {
        "wires of the wire type histogram": (sum(bound * count for bound, count in enumerate(totals)), wires),
        "overused wires of the histogram": (sum(totals[2:]), overused),
        "overuse of the histogram": (sum((bound - 1) * count for bound, count in enumerate(totals) if bound > 1),
                                     overuse),
        "sum of the coordinate map": (sum(map(sum, coordinates)), overused + overuse),
        "sum of the wire type use": (sum(utilisation.values()), wires),
        "sum of the net map": (sum(by_net.values()),
                               sum(bound * (bound - 1) * count for bound, count in enumerate(totals) if bound > 1)),
    }
    wrong = [f"{label} {value}, expected {expected}" for label, (value, expected) in found.items() if value != expected]
    if wrong:
        raise CannotRun(f"iteration {iteration}: {'; '.join(wrong)}")


def colour(value, scale):
    if value <= 0:
        return WHITE
    position = min(math.log1p(value) / math.log1p(scale), 1.0) * (len(RAMP) - 1)
    low = int(position)
    high = min(low + 1, len(RAMP) - 1)
    part = position - low
    return tuple(round(RAMP[low][channel] * (1 - part) + RAMP[high][channel] * part) for channel in range(3))


def draw(path, window_sum, regions, rows, scale):
    columns, height_tiles = len(window_sum), len(window_sum[0])
    width, height = columns * SCALE, height_tiles * SCALE
    pixels = [WHITE] * (width * height)

    # Fill each tile by its overuse
    for x, column in enumerate(window_sum):
        for y, value in enumerate(column):
            shade = colour(value, scale)
            if shade != WHITE:
                for row in range(y * SCALE, (y + 1) * SCALE):
                    pixels[row * width + x * SCALE:row * width + (x + 1) * SCALE] = [shade] * SCALE

    # Outline each region
    top, bottom = rows[0] * SCALE, (rows[1] + 1) * SCALE - 1
    for _, (left, right) in regions:
        left, right = left * SCALE, (right + 1) * SCALE - 1
        for x in range(left, right + 1):
            pixels[top * width + x] = pixels[bottom * width + x] = OUTLINE
        for y in range(top, bottom + 1):
            pixels[y * width + left] = pixels[y * width + right] = OUTLINE

    write_png(path, pixels, width, height)


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Report router2 congestion heatmaps per floorplan region.")
    parser.add_argument("prefix", help="the prefix given to nextpnr's --router2-heatmap")
    parser.add_argument("--log", required=True, help="nextpnr's log of the same route")
    parser.add_argument("--netlist", required=True, help="the placed netlist that was routed")
    parser.add_argument("--floorplan", default="flow/floorplan.py")
    parser.add_argument("--label", default="route")
    parser.add_argument("--iterations", default="1,20,lowest,last",
                        help="iterations to tabulate, numbers or lowest and last (%(default)s)")
    parser.add_argument("--window", default="20:last",
                        help="first and last iteration summed for the shares and the picture (%(default)s)")
    parser.add_argument("--picture", help="PNG of the overuse summed over the window")
    parser.add_argument("--scale", type=float, default=2000.0,
                        help="summed overuse of a tile that takes the darkest colour (%(default)s)")
    parser.add_argument("--markdown", help="write the tables here as well")
    arguments = parser.parse_args()

    try:
        regions, rows = read_floorplan(arguments.floorplan)
        progress, finished = read_log(arguments.log)
        print(f"congestion_report: {arguments.label}: {len(progress)} iterations in {arguments.log}", flush=True)
        units = read_drivers(arguments.netlist)
        print(f"congestion_report: {len(units)} nets with a driving cell in {arguments.netlist}", flush=True)

        # Every iteration of the log needs its four heatmaps
        iterations = sorted(progress)
        if iterations != list(range(1, iterations[-1] + 1)):
            raise CannotRun(f"{arguments.log} skips iterations")
        for iteration in iterations:
            for kind in HEATMAPS:
                path = f"{arguments.prefix}_{kind}_{iteration}.csv"
                if not os.path.isfile(path):
                    raise CannotRun(f"{path} is missing")
        spare = f"{arguments.prefix}_{HEATMAPS[0]}_{iterations[-1] + 1}.csv"
        if os.path.isfile(spare):
            print(f"congestion_report: iteration {iterations[-1] + 1} has heatmaps but no log line, left out")

        # Pick the tabulated iterations and the window
        lowest = min(iterations, key=lambda iteration: (progress[iteration][1], iteration))
        named = {"lowest": lowest, "last": iterations[-1]}
        try:
            picked = sorted({named[item] if item in named else int(item) for item in arguments.iterations.split(",")})
            first, last = (named[item] if item in named else int(item) for item in arguments.window.split(":"))
        except (KeyError, ValueError):
            raise CannotRun(f"cannot read the iterations {arguments.iterations!r} or the window {arguments.window!r}")
        picked = [iteration for iteration in picked if iteration in progress]
        window = [iteration for iteration in iterations if first <= iteration <= last]
        if not window:
            raise CannotRun(f"the window {first} to {last} holds no iteration of the route")

        band_list = None
        region_counts, unit_counts, type_counts, window_sum = {}, {}, {}, None
        region_window, unit_window, type_window = {}, {}, {}
        use_at_last = None
        for iteration in iterations:
            if iteration not in picked and iteration not in window and iteration != iterations[-1]:
                continue
            coordinates = read_coordinates(f"{arguments.prefix}_congestion_by_coordinate_{iteration}.csv")
            histogram = read_histogram(f"{arguments.prefix}_congestion_by_wiretype_{iteration}.csv")
            utilisation = read_counts(f"{arguments.prefix}_utilisation_by_wiretype_{iteration}.csv")
            by_net = read_counts(f"{arguments.prefix}_congestion_by_net_{iteration}.csv")
            check_iteration(iteration, progress[iteration], coordinates, histogram, utilisation, by_net)
            if band_list is None:
                band_list = bands(regions, len(coordinates))
                window_sum = [[0] * len(coordinates[0]) for _ in coordinates]

            # Overused wires per region
            # The coordinate map counts the nets on each overused wire, not the wires, so each region's sum
            # is scaled by the die's overused wires over their nets. It is exact when no wire holds three.
            _, overused, overuse = progress[iteration]
            per_wire = overused / (overused + overuse) if overused else 0.0
            regions_now = {}
            for x, column in enumerate(coordinates):
                for y, value in enumerate(column):
                    if value:
                        name = band_of(band_list, rows, x, y)
                        regions_now[name] = regions_now.get(name, 0) + value * per_wire
            units_now = {}
            for net, value in by_net.items():
                unit = units.get(net) or unit_of(net)
                units_now[unit] = units_now.get(unit, 0) + value
            types_now = {name: sum(counts[2:]) for name, counts in histogram.items() if sum(counts[2:])}

            if iteration in picked:
                region_counts[iteration], unit_counts[iteration], type_counts[iteration] = \
                    regions_now, units_now, types_now
            if iteration in window:
                for target, source in ((region_window, regions_now), (unit_window, units_now),
                                       (type_window, types_now)):
                    for name, value in source.items():
                        target[name] = target.get(name, 0) + value
                for x, column in enumerate(coordinates):
                    for y, value in enumerate(column):
                        window_sum[x][y] += value
            if iteration == iterations[-1]:
                use_at_last = {name: (sum(counts[1:]), sum(counts)) for name, counts in histogram.items()}
    except (CannotRun, OSError) as error:
        print(f"ERROR: {error}")
        return 2

    # Route summary
    end = iterations[-1]
    converged = progress[end][1] == 0 and finished
    state = f"converged at iteration {end}" if converged else \
        f"stopped at iteration {end} with {progress[end][1]} overused wires"
    summary = (f"{arguments.label}: {state}, lowest {progress[lowest][1]} overused wires at iteration {lowest}, "
               f"window {window[0]} to {window[-1]}")
    print(f"congestion_report: {summary}")
    output = [f"# Congestion of {arguments.label}", "", summary + ".", ""]

    # Regions
    names = [name for name, _, _ in band_list] + ["outside the regions"]
    spans = {name: f"{left} to {right}" for name, left, right in band_list}
    window_total = sum(region_window.values()) or 1
    rows_out = [[name, spans.get(name, "")] + [round(region_counts[iteration].get(name, 0)) for iteration in picked] +
                [f"{100 * region_window.get(name, 0) / window_total:.1f}"] for name in names]
    output += ["## Overused wires per region", ""]
    output += table(["Region", "Columns"] + [f"iteration {iteration}" for iteration in picked] + ["window share (%)"],
                    rows_out) + [""]

    # Units
    unit_names = [unit for unit, _ in UNITS] + [OTHER_UNIT]
    unit_total = sum(unit_window.values()) or 1
    rows_out = [[unit] + [unit_counts[iteration].get(unit, 0) for iteration in picked] +
                [f"{100 * unit_window.get(unit, 0) / unit_total:.1f}"] for unit in unit_names]
    output += ["## Overuse of the nets of each unit", ""]
    output += table(["Driving unit"] + [f"iteration {iteration}" for iteration in picked] + ["window share (%)"],
                    rows_out) + [""]

    # Wire types
    type_total = sum(type_window.values()) or 1
    kinds = sorted(set(type_window) | set(use_at_last), key=lambda name: (-type_window.get(name, 0), name))
    rows_out = [[name.replace("WIRE_TYPE_", "")] + [type_counts[iteration].get(name, 0) for iteration in picked] +
                [f"{100 * type_window.get(name, 0) / type_total:.1f}",
                 f"{100 * use_at_last[name][0] / use_at_last[name][1]:.1f}" if use_at_last.get(name, (0, 0))[1] else ""]
                for name in kinds if type_window.get(name) or use_at_last.get(name, (0,))[0]]
    output += ["## Overused wires and use per wire type", ""]
    output += table(["Wire type"] + [f"iteration {iteration}" for iteration in picked] +
                    ["window share (%)", f"used at iteration {end} (%)"], rows_out) + [""]

    # Hottest tiles
    tiles = sorted(((value, x, y) for x, column in enumerate(window_sum) for y, value in enumerate(column) if value),
                   reverse=True)[:10]
    output += ["## Tiles with the most overuse over the window", ""]
    output += table(["Column", "Row", "Region", "Summed overuse"],
                    [[x, y, band_of(band_list, rows, x, y), value] for value, x, y in tiles]) + [""]

    print("\n".join(output))
    if arguments.markdown:
        with open(arguments.markdown, "w") as handle:
            handle.write("\n".join(output))
        print(f"congestion_report: wrote {arguments.markdown}")
    if arguments.picture:
        draw(arguments.picture, window_sum, regions, rows, arguments.scale)
        print(f"congestion_report: wrote {arguments.picture} ({os.path.getsize(arguments.picture)} bytes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
