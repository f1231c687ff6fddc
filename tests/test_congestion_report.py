# Congestion report checks

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COLUMNS, ROWS = 128, 97


def run(*arguments):
    result = subprocess.run([sys.executable, "scripts/congestion_report.py", *arguments], cwd=ROOT,
                            capture_output=True, text=True)
    print(result.stdout)
    return result.returncode, result.stdout


def write_route(folder, spoil=None):
    """Two router iterations: one wire with three nets and one with two, then none overused."""
    prefix = folder / "heat"

    # Iteration 1
    grid = [[0] * ROWS for _ in range(COLUMNS)]
    grid[100][80] = 4 if spoil == "coordinate" else 3
    grid[10][10] = 2
    (folder / "heat_congestion_by_coordinate_1.csv").write_text("".join(",".join(map(str, column)) + ",\n"
                                                                        for column in grid))
    (folder / "heat_congestion_by_wiretype_1.csv").write_text("type,bound=0,bound=1,bound=2,bound=3,\n"
                                                              "WIRE_TYPE_H02,10,3,1,1,\n")
    (folder / "heat_utilisation_by_wiretype_1.csv").write_text("WIRE_TYPE_H02,8\n")
    nets = "core.corr.rings.rings[2].ram_data[1],3\ncore.estimators[2].sum,2\ncore.net.handoff,2\n" \
           "core.snapshot.control.start,1\n"
    if spoil == "line":
        nets += "core.snapshot.control.stop\n"
    (folder / "heat_congestion_by_net_1.csv").write_text(nets)

    # Iteration 2
    empty = [[0] * ROWS for _ in range(COLUMNS)]
    (folder / "heat_congestion_by_coordinate_2.csv").write_text("".join(",".join(map(str, column)) + ",\n"
                                                                        for column in empty))
    (folder / "heat_congestion_by_wiretype_2.csv").write_text("type,bound=0,bound=1,\nWIRE_TYPE_H02,12,8,\n")
    (folder / "heat_utilisation_by_wiretype_2.csv").write_text("WIRE_TYPE_H02,8\n")
    if spoil != "missing":
        (folder / "heat_congestion_by_net_2.csv").write_text("")

    log = folder / "nextpnr.log"
    log.write_text("Info:     iter=1 wires=8 overused=2 overuse=3 tmgfail=0 archfail=NA\n"
                   "Info:     iter=2 wires=8 overused=0 overuse=0 tmgfail=0 archfail=0\n"
                   "Info: Router2 time 1.00s\n")

    # The handoff net is named in the network unit but driven from the snapshot
    cells = {
        "core.corr.rings.rings[2].rams[0].storage": ("DO", 5),
        "core.estimators[2].adder": ("Z", 6),
        "core.snapshot.control.handoff_register": ("Q", 7),
        "core.snapshot.control.start_register": ("Q", 8),
    }
    netlist = folder / "placed.json"
    netlist.write_text(json.dumps({"modules": {"aniseed_top": {
        "cells": {name: {"type": "TRELLIS_FF", "port_directions": {port: "output"}, "connections": {port: [bit]}}
                  for name, (port, bit) in cells.items()},
        "netnames": {"core.corr.rings.rings[2].ram_data[1]": {"bits": [5]}, "core.estimators[2].sum": {"bits": [6]},
                     "core.net.handoff": {"bits": [7]}, "core.snapshot.control.start": {"bits": [8]}}}}}))
    # Regions of the test's own, so that the figures do not follow the committed floorplan
    floorplan = folder / "floorplan.py"
    floorplan.write_text("COLUMNS = [(49, 72), (69, 88), (87, 106), (105, 124)]\nCORRELATOR_COLUMNS = (1, 62)\n"
                         "TOP, BOTTOM = 1, 94\n")
    return [str(prefix), "--log", str(log), "--netlist", str(netlist), "--label", "test route",
            "--floorplan", str(floorplan)]


def test_congestion_report_places_overuse_in_regions_and_units(tmp_path):
    markdown, picture = tmp_path / "report.md", tmp_path / "picture.png"
    code, output = run(*write_route(tmp_path), "--window", "1:2", "--markdown", str(markdown),
                       "--picture", str(picture))
    assert code == 0
    assert "test route: converged at iteration 2, lowest 0 overused wires at iteration 2" in output
    text = markdown.read_text()
    assert "| estimator2 | 89 to 104 | 1 | 0 | 60.0 |" in text
    assert "| correlators | 1 to 48 | 1 | 0 | 40.0 |" in text
    assert "| SDRAM snapshot | 3 | 0 | 37.5 |" in text
    assert "| network unit | 0 | 0 | 0.0 |" in text
    assert picture.read_bytes().startswith(b"\x89PNG")


def test_congestion_report_refuses_heatmaps_that_disagree_with_the_log(tmp_path):
    expected = {"coordinate": "iteration 1: sum of the coordinate map 6, expected 5",
                "line": "cannot read 'core.snapshot.control.stop'",
                "missing": "heat_congestion_by_net_2.csv is missing"}
    for spoil, message in expected.items():
        folder = tmp_path / spoil
        folder.mkdir()
        code, output = run(*write_route(folder, spoil), "--window", "1:2")
        assert code == 2 and message in output, spoil


def test_congestion_report_needs_the_regions_of_the_floorplan(tmp_path):
    floorplan = tmp_path / "partial_floorplan.py"
    floorplan.write_text("COLUMNS = [(49, 72)]\nTOP, BOTTOM = 1, 94\n")
    code, output = run(*write_route(tmp_path), "--floorplan", str(floorplan))
    assert code != 0 and "CORRELATOR_COLUMNS" in output
