# Flow script checks

import copy
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent


def run(*arguments):
    result = subprocess.run([sys.executable, *arguments], cwd=ROOT, capture_output=True, text=True)
    print(result.stdout)
    return result.returncode


def report(tmp_path, fmax, paths=()):
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"fmax": fmax, "critical_paths": list(paths), "utilization": {}}))
    return str(path)


def clocks(corr, sys_clock):
    return {"clk_corr": {"achieved": corr, "constraint": 81.84}, "$glbnet$clk_sys": {"achieved": sys_clock, "constraint": 125.0}}


def misses(tmp_path, lines):
    path = tmp_path / "misses.tsv"
    path.write_text("".join(line + "\n" for line in lines))
    return str(path)


def test_timing_check_holds_clocks_to_targets_or_listed_misses(tmp_path):
    none = misses(tmp_path, [])
    assert run("scripts/timing_check.py", report(tmp_path, clocks(90.0, 130.0)), "--misses", none) == 0
    assert run("scripts/timing_check.py", report(tmp_path, clocks(70.0, 130.0)), "--misses", none) != 0
    listed = misses(tmp_path, ["clock\tcorr\tslow"])
    assert run("scripts/timing_check.py", report(tmp_path, clocks(70.0, 130.0)), "--misses", listed) == 0
    assert run("scripts/timing_check.py", report(tmp_path, clocks(90.0, 130.0)), "--misses", listed) != 0
    # A side seed reports a miss without failing, but never an unreadable report
    assert run("scripts/timing_check.py", report(tmp_path, clocks(70.0, 130.0)), "--misses", none, "--side-seed") == 0
    assert run("scripts/timing_check.py", str(tmp_path / "absent.json"), "--misses", none, "--side-seed") != 0


def test_seed_route_accepts_only_a_timing_miss(tmp_path):
    log = tmp_path / "nextpnr.log"
    written = tmp_path / "report.json"
    def route(lines, code, make_report=True):
        if make_report:
            written.write_text("{}")
        elif written.exists():
            written.unlink()
        script = f"open({str(log)!r}, 'w').write({''.join(line + chr(10) for line in lines)!r}); raise SystemExit({code})"
        return run("scripts/seed_route.py", "--log", str(log), "--report", str(written), "--", sys.executable, "-c", script)
    timing = "ERROR: Max frequency for clock '$glbnet$clk_sys': 121.33 MHz (FAIL at 125.00 MHz)"
    assert route(["Info: done"], 0) == 0
    assert route([timing], 1) == 0
    assert route([timing, "ERROR: Failed to route net"], 1) != 0
    assert route(["Info: crashed"], 1) != 0
    assert route([timing], 1, make_report=False) != 0

    # The committed seed accepts no missed target
    committed = run("scripts/seed_route.py", "--committed", "--log", str(log), "--report", str(written), "--",
                    sys.executable, "-c", f"open({str(log)!r}, 'w').write({timing + chr(10)!r}); raise SystemExit(1)")
    assert committed != 0

    # A route whose overuse sets no new low for the stall limit is stopped
    lines = "".join(f"Info:     iter={step} wires=1000 overused={40 if step < 5 else 50 + step} overuse=1 archfail=NA\n"
                    for step in range(1, 40))
    script = f"import time; open({str(log)!r}, 'w').write({lines!r}); time.sleep(60)"
    started = time.monotonic()
    stalled = run("scripts/seed_route.py", "--stall", "20", "--poll", "0.2", "--log", str(log), "--report",
                  str(written), "--", sys.executable, "-c", script)
    assert stalled == 3 and time.monotonic() - started < 30

    # At an overuse of 0 a route that still lowers its arcs below slack is not stalled, one that does not is
    def at_zero(failing):
        lines = "".join(f"Info:     iter={step} wires=1000 overused={40 if step < 5 else 0} overuse=1 "
                        f"tmgfail={failing(step)} archfail=NA\n" for step in range(1, 40))
        script = f"import time; open({str(log)!r}, 'w').write({lines!r}); time.sleep(3)"
        return run("scripts/seed_route.py", "--stall", "20", "--poll", "0.2", "--log", str(log), "--report",
                   str(written), "--", sys.executable, "-c", script)
    written.write_text("{}")
    assert at_zero(lambda step: 100 - step) == 0
    assert at_zero(lambda step: 46) == 3


def test_seed_summary_needs_the_committed_seed_and_one_side_seed(tmp_path):
    def seed(name, corr, sys_clock, hold="PASS", drop=None, crossings="PASS"):
        folder = tmp_path / name
        folder.mkdir()
        fmax = dict(clocks(corr, sys_clock), **{net: {"achieved": 300.0, "constraint": 100.0}
                    for net in ("$glbnet$clk_sdram", "rgmii_rxc", "fe_clk", "clk_ref_global")})
        fmax.pop(drop, None)
        (folder / "report.json").write_text(json.dumps({"fmax": fmax}))
        (folder / "hold.md").write_text(f"# Hold\n\nResult: {hold}, 10 endpoints checked, 0 with negative hold slack.\n")
        (folder / "crossings.md").write_text(f"# Crossings\n\nResult: {crossings}, 40 crossing endpoint paths.\n")
        return [name, str(folder / "report.json"), str(folder / "hold.md"), str(folder / "crossings.md"),
                str(folder / "nextpnr.log")]
    good, slow, late = seed("6", 90.0, 130.0), seed("2", 90.0, 120.0), seed("3", 90.0, 130.0, "FAIL")
    other, third = seed("1", 85.0, 126.0), seed("5", 70.0, 110.0)
    summary = ["scripts/seed_summary.py", "--committed", *good[:4]]
    assert run(*summary, "--side", *slow, "--side", *late, "--side", *other) == 0
    assert run(*summary, "--side", *slow, "--side", *late, "--side", *third) != 0
    assert run("scripts/seed_summary.py", "--committed", *slow[:4], "--side", *good, "--side", *late, "--side", *other) != 0
    assert run(*summary, "--side", *slow, "--side", *other) != 0

    # A report without one of the plan's clocks is unreadable, not met
    blind = seed("7", 90.0, 130.0, drop="$glbnet$clk_sys")
    assert run(*summary, "--side", *slow, "--side", *late, "--side", *blind) != 0

    # A crossing over its bound is a miss
    crossed = seed("8", 90.0, 130.0, crossings="FAIL")
    assert run(*summary, "--side", *slow, "--side", *late, "--side", *crossed) != 0

    # A side or surveyed seed whose route stopped is reported, and fails nothing by itself
    stalled = tmp_path / "stalled.log"
    stalled.write_text("Info:     iter=54 wires=1372111 overused=449 overuse=460 archfail=NA\n"
                       "Info:     iter=116 wires=1374191 overused=4166 overuse=4200 archfail=NA\n")
    unrouted = ["4", str(tmp_path / "none.json"), "none.md", "none.md", str(stalled)]
    table = tmp_path / "seeds.md"
    assert run(*summary, "--side", *slow, "--side", *unrouted, "--side", *other, "--survey", *third,
               "--markdown", str(table)) == 0
    assert "2 of 5 seeds meet" in table.read_text()
    assert "no route: stopped at iteration 116, lowest 449 overused wires at iteration 54" in table.read_text()
    assert run(*summary, "--side", *slow, "--side", *unrouted, "--side", *third) != 0


def test_listed_step_passes_a_failure_only_when_listed(tmp_path):
    listed = misses(tmp_path, ["step\tlisted-step\tnot finished"])
    assert run("scripts/listed_step.py", "unlisted-step", "--misses", listed, "--", "false") != 0
    assert run("scripts/listed_step.py", "unlisted-step", "--misses", listed, "--", "true") == 0
    assert run("scripts/listed_step.py", "unlisted-step", "--misses", listed, "--requires", "no/such/file",
               "--", "true") != 0
    assert run("scripts/listed_step.py", "listed-step", "--misses", listed, "--", "false") == 0
    assert run("scripts/listed_step.py", "listed-step", "--misses", listed, "--requires", "no/such/file",
               "--", "true") == 0
    assert run("scripts/listed_step.py", "listed-step", "--misses", listed, "--requires", "Makefile",
               "--", "false") != 0


def utilization(comb_used):
    names = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "DCCA",
             "TRELLIS_IO", "IOLOGIC", "SIOLOGIC"]
    entries = {name: {"used": 1, "available": 10} for name in names}
    entries["TRELLIS_COMB"] = {"used": comb_used, "available": 83640}
    return entries


def test_fit_check_refuses_an_overfull_or_incomplete_report(tmp_path):
    path = tmp_path / "packed.json"
    path.write_text(json.dumps({"utilization": utilization(60000)}))
    assert run("scripts/fit_check.py", str(path)) == 0
    path.write_text(json.dumps({"utilization": utilization(90000)}))
    assert run("scripts/fit_check.py", str(path)) != 0
    entries = utilization(60000)
    del entries["DP16KD"]
    path.write_text(json.dumps({"utilization": entries}))
    assert run("scripts/fit_check.py", str(path)) != 0
    assert run("scripts/fit_check.py", str(tmp_path / "absent.json")) != 0


def test_unit_usage_refuses_unplaced_cells_and_counts_units(tmp_path):
    cell = {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X3/Y4/SLICEA"}}
    netlist = {"modules": {"top": {"cells": {"core.estimators[0].fft.a": cell,
                                             "core.corr.correlators.b": dict(cell)}}}}
    path = tmp_path / "routed.json"
    path.write_text(json.dumps(netlist))
    assert run("scripts/unit_usage.py", str(path)) == 0
    netlist["modules"]["top"]["cells"]["core.net.c"] = {"type": "TRELLIS_FF", "attributes": {}}
    path.write_text(json.dumps(netlist))
    assert run("scripts/unit_usage.py", str(path)) != 0
    assert run("scripts/unit_usage.py", str(tmp_path / "absent.json")) != 0


def test_check_copies_refuses_merged_copies(tmp_path):
    def kept(source, folder="corr", instance=""):
        return {"type": "TRELLIS_FF", "attributes": {"keep": "00000000000000000000000000000001",
                                                     "src": f"rtl/{folder}/{source}:12.5|cells_map_trellis.v:63.1"
                                                            + (f"|rtl/{folder}/{instance}:120.19" if instance else "")}}

    cells = {f"core.corr.correlators.engines[0].copy{index}": kept("correlator_engine.sv") for index in range(1150)}
    cells.update({f"core.corr.predictors.group[0].copy{index}": kept("predictor_bank.sv") for index in range(51)})
    # A copy named after the net it drives in another unit still counts for its own source
    cells.update({f"core.corr.predictors.group[1].copy{index}": kept("sample_capture.sv") for index in range(120)})
    cells.update({f"core.estimators[0].estimator.post.copy{index}": kept("estimator_post.sv", "est", "block_estimator.sv")
                  for index in range(8)})
    cells.update({f"core.estimators[1].estimator.post.start{index}": kept("estimator_post.sv", "est") for index in range(8)})
    cells.update({f"core.corr.rings.rings[0].copy{index}": kept("history_rings.sv") for index in range(280)})
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps({"modules": {"aniseed_top": {"cells": cells}}}))
    assert run("scripts/check_copies.py", str(path)) == 0
    del cells["core.corr.predictors.group[0].copy0"]
    path.write_text(json.dumps({"modules": {"aniseed_top": {"cells": cells}}}))
    assert run("scripts/check_copies.py", str(path)) != 0
    assert run("scripts/check_copies.py", str(tmp_path / "absent.json")) != 0


def carry(cout):
    return {"type": "CCU2C", "port_directions": {"CIN": "input", "COUT": "output", "S0": "output"},
            "connections": {"CIN": ["0"], "COUT": [cout], "S0": [cout + 100]}}


def test_trim_carry_outputs_disconnects_only_unread_carries(tmp_path):
    design = {"modules": {"top": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "ports": {"out": {"direction": "output", "bits": [12]}},
        "cells": {"read": carry(10), "unread": carry(11), "port": carry(12),
                  "load": {"type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
                           "connections": {"A": [10], "Z": [13]}}},
        "netnames": {}}}}
    source = tmp_path / "in.json"
    target = tmp_path / "out.json"
    source.write_text(json.dumps(design))
    assert run("flow/trim_carry_outputs.py", str(source), str(target)) == 0
    cells = json.loads(target.read_text())["modules"]["top"]["cells"]
    assert cells["read"]["connections"]["COUT"] == [10]
    assert cells["unread"]["connections"]["COUT"] == ["x"]
    assert cells["port"]["connections"]["COUT"] == [12]

    # A netlist without a top module or without carries fails
    design["modules"]["top"]["attributes"] = {}
    source.write_text(json.dumps(design))
    assert run("flow/trim_carry_outputs.py", str(source), str(target)) != 0
    design["modules"]["top"]["attributes"] = {"top": "00000000000000000000000000000001"}
    design["modules"]["top"]["cells"] = {}
    source.write_text(json.dumps(design))
    assert run("flow/trim_carry_outputs.py", str(source), str(target)) != 0


def test_route_settings_adds_the_router_margin_to_a_placed_netlist_only(tmp_path):
    placed = {"modules": {"top": {"settings": {"place": "00000000000000000000000000000001", "router": "router2"},
                                  "attributes": {}, "ports": {}, "cells": {}, "netnames": {}}}}
    source = tmp_path / "placed.json"
    target = tmp_path / "route.json"
    source.write_text(json.dumps(placed))
    assert run("flow/route_settings.py", str(source), str(target)) == 0
    settings = json.loads(target.read_text())["modules"]["top"]["settings"]
    assert settings["router2/bbMargin/x"] == "8" and settings["router2/bbMargin/y"] == "8"
    assert settings["router2/currCongWeightMult"] == "0.5"
    assert settings["router"] == "router2"

    # A netlist that was never placed, or two modules, fails
    del placed["modules"]["top"]["settings"]["place"]
    source.write_text(json.dumps(placed))
    assert run("flow/route_settings.py", str(source), str(target)) != 0
    placed["modules"]["top"]["settings"]["place"] = "00000000000000000000000000000001"
    placed["modules"]["other"] = placed["modules"]["top"]
    source.write_text(json.dumps(placed))
    assert run("flow/route_settings.py", str(source), str(target)) != 0


def test_global_resets_moves_only_flip_flop_resets(tmp_path):
    def flip_flop(reset):
        return {"type": "TRELLIS_FF", "port_directions": {"LSR": "input", "Q": "output"},
                "connections": {"LSR": [reset], "Q": [30]}}

    design = {"modules": {"top": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "ports": {},
        "cells": {"first": flip_flop(20), "second": flip_flop(20), "other": flip_flop(21),
                  "gate": {"type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
                           "connections": {"A": [20], "Z": [31]}}},
        "netnames": {"core.rst_corr": {"bits": [20]}, "other_reset": {"bits": [21]}}}}}
    source = tmp_path / "in.json"
    target = tmp_path / "out.json"
    source.write_text(json.dumps(design))
    assert run("flow/global_resets.py", str(source), str(target)) == 0
    module = json.loads(target.read_text())["modules"]["top"]
    buffer = module["cells"]["global_reset_core_rst_corr"]
    assert buffer["type"] == "DCCA" and buffer["connections"]["CLKI"] == [20]
    global_bit = buffer["connections"]["CLKO"][0]
    assert module["cells"]["first"]["connections"]["LSR"] == [global_bit]
    assert module["cells"]["second"]["connections"]["LSR"] == [global_bit]
    assert module["cells"]["other"]["connections"]["LSR"] == [21]
    assert module["cells"]["gate"]["connections"]["A"] == [20]

    # A netlist without the reset net, or whose reset drives no flip-flop, fails
    del design["modules"]["top"]["netnames"]["core.rst_corr"]
    source.write_text(json.dumps(design))
    assert run("flow/global_resets.py", str(source), str(target)) != 0
    design["modules"]["top"]["netnames"]["core.rst_corr"] = {"bits": [21]}
    for name in ("first", "second", "other"):
        design["modules"]["top"]["cells"][name]["connections"]["LSR"] = [22]
    source.write_text(json.dumps(design))
    assert run("flow/global_resets.py", str(source), str(target)) != 0


def test_hold_check_passes_met_hold_and_fails_a_miss(tmp_path):
    cases = ROOT / "tests" / "cases" / "hold"
    assert run("scripts/hold_check.py", str(cases / "meets_hold.sdf"), str(cases / "meets_hold.json")) == 0
    assert run("scripts/hold_check.py", str(cases / "misses_hold.sdf"), str(cases / "misses_hold.json")) == 1

    # A file that cannot be read in full is an error, not a pass
    truncated = tmp_path / "truncated.sdf"
    text = (cases / "meets_hold.sdf").read_text()
    truncated.write_text(text[: len(text) // 2])
    assert run("scripts/hold_check.py", str(truncated), str(cases / "meets_hold.json")) == 2
    no_checks = tmp_path / "no_checks.sdf"
    no_checks.write_text(re.sub(r"\n    \(TIMINGCHECK\n(      .*\n)*    \)", "", text))
    assert run("scripts/hold_check.py", str(no_checks), str(cases / "meets_hold.json")) == 2


def test_hold_check_takes_the_skew_of_the_routed_network_from_a_file(tmp_path):
    cases = ROOT / "tests" / "cases" / "hold"
    marginal = (str(cases / "marginal_hold.sdf"), str(cases / "marginal_hold.json"))
    clock = "$glbnet$clk$TRELLIS_IO_IN"
    skew_file = tmp_path / "clock_skew.txt"

    # The path holds by 0.119 ns. A figure below the stated skew does not replace it, a larger one does.
    skew_file.write_text(f"# from the routed pips\n{clock}=0.084\nclk_unused_global=0.010\n")
    assert run("scripts/hold_check.py", *marginal, "--skew-file", str(skew_file)) == 1
    assert run("scripts/hold_check.py", *marginal, "--skew-file", str(skew_file), "--skew-ns", "0.1") == 0
    skew_file.write_text(f"{clock}=0.125\n")
    assert run("scripts/hold_check.py", *marginal, "--skew-file", str(skew_file), "--skew-ns", "0.1") == 1

    # A file without the clock, without any figure or with an unreadable line cannot be checked against
    skew_file.write_text("clk_other_global=0.084\n")
    assert run("scripts/hold_check.py", *marginal, "--skew-file", str(skew_file)) == 2
    skew_file.write_text("# nothing\n")
    assert run("scripts/hold_check.py", *marginal, "--skew-file", str(skew_file)) == 2
    skew_file.write_text(f"{clock} 0.084\n")
    assert run("scripts/hold_check.py", *marginal, "--skew-file", str(skew_file)) == 2
    assert run("scripts/hold_check.py", *marginal, "--skew-file", str(tmp_path / "absent.txt")) == 2


def test_hold_check_subtracts_the_stated_skew_of_a_zero_delay_clock():
    cases = ROOT / "tests" / "cases" / "hold"
    marginal = (str(cases / "marginal_hold.sdf"), str(cases / "marginal_hold.json"))
    clock = "$glbnet$clk$TRELLIS_IO_IN"

    # The path holds by 0.119 ns, which the stated 0.2 ns of skew turns into a miss
    assert run("scripts/hold_check.py", *marginal) == 1
    assert run("scripts/hold_check.py", *marginal, "--skew-ns", "0") == 0
    assert run("scripts/hold_check.py", *marginal, "--clock-skew", f"{clock}=0.1") == 0
    assert run("scripts/hold_check.py", *marginal, "--clock-skew", f"{clock}=0.12") == 1

    # A clock whose pins carry SDF delays keeps them and takes no stated skew
    assert run("scripts/hold_check.py", str(cases / "meets_hold.sdf"), str(cases / "meets_hold.json"),
               "--skew-ns", "5") == 0

    # A skew for a clock that is not in the design, or one that cannot be read, stops the check
    assert run("scripts/hold_check.py", *marginal, "--clock-skew", "clk_other=0.1") == 2
    assert run("scripts/hold_check.py", *marginal, "--clock-skew", f"{clock}=fast") == 2
    assert run("scripts/hold_check.py", *marginal, "--skew-ns", "-0.1") == 2


def test_setup_paths_reports_the_slack_of_every_endpoint_and_fails_a_miss(tmp_path):
    cases = ROOT / "tests" / "cases" / "hold"
    design = (str(cases / "meets_hold.sdf"), str(cases / "meets_hold.json"))
    clock = "$glbnet$clk$TRELLIS_IO_IN"
    assert run("scripts/setup_paths.py", *design, "--period", f"{clock}=1") == 0
    assert run("scripts/setup_paths.py", *design, "--period", f"{clock}=0.5") == 1

    # A clock of no known period, a period for no clock and a cut file are errors
    assert run("scripts/setup_paths.py", *design) == 2
    assert run("scripts/setup_paths.py", *design, "--period", f"{clock}=1", "--period", "clk_other=1") == 2
    truncated = tmp_path / "truncated.sdf"
    text = (cases / "meets_hold.sdf").read_text()
    truncated.write_text(text[: len(text) // 2])
    assert run("scripts/setup_paths.py", str(truncated), design[1], "--period", f"{clock}=1") == 2


def test_crossing_paths_bounds_crossings_but_not_synchronizer_inputs(tmp_path):
    cases = ROOT / "tests" / "cases" / "crossings"

    def case(name):
        return str(cases / f"{name}.sdf"), str(cases / f"{name}.json")

    # A reset synchronizer input over the bound passes, a bounded path over it fails
    assert run("scripts/crossing_paths.py", *case("all_pass")) == 0
    assert run("scripts/crossing_paths.py", *case("over_bound")) == 1
    assert run("scripts/crossing_paths.py", *case("undocumented")) == 1

    # A cut-off SDF or a clock of no known domain stops the check
    sdf, netlist = case("all_pass")
    cut = tmp_path / "cut.sdf"
    cut.write_text(Path(sdf).read_text()[:3000])
    assert run("scripts/crossing_paths.py", str(cut), netlist) == 2
    other_sdf = tmp_path / "other.sdf"
    other_json = tmp_path / "other.json"
    other_sdf.write_text(Path(sdf).read_text().replace("clk_corr", "clk_other"))
    other_json.write_text(Path(netlist).read_text().replace("clk_corr", "clk_other"))
    assert run("scripts/crossing_paths.py", str(other_sdf), str(other_json)) == 2


def reset_case(tmp_path, name, cells, interconnects, sdf_cells):

    # Add cells to the all_pass design, reading or synchronizing the output of its reset_sync
    cases = ROOT / "tests" / "cases" / "crossings"
    design = json.loads((cases / "all_pass.json").read_text())
    top = design["modules"]["top"]
    for cell_name, (cell_type, connections, srmode, source) in cells.items():
        top["cells"][cell_name] = {
            "type": cell_type,
            "port_directions": {port: "output" if port in ("Q", "F") else "input" for port in connections},
            "connections": {port: [bit] for port, bit in connections.items()},
            "parameters": {"SRMODE": srmode} if srmode else {},
            "attributes": {"src": source} if source else {},
        }
        named = {bit for net in top["netnames"].values() for bit in net["bits"]}
        for port, bit in connections.items():
            if bit not in named:
                top["netnames"][f"{cell_name}.{port}"] = {"bits": [bit], "hide_name": 0}
    sdf = (cases / "all_pass.sdf").read_text()
    lines = "".join(f"        (INTERCONNECT {source} {target} (100:110:120) (100:110:120))\n"
                    for source, target in interconnects)
    sdf = sdf.replace("      )\n    )\n  )\n  (CELL", lines + "      )\n    )\n  )\n  (CELL", 1)
    sdf = sdf[: sdf.rstrip().rfind(")")] + sdf_cells + ")\n"
    (tmp_path / f"{name}.json").write_text(json.dumps(design))
    (tmp_path / f"{name}.sdf").write_text(sdf)
    return str(tmp_path / f"{name}.sdf"), str(tmp_path / f"{name}.json")


def sdf_flop(instance, data_port=None):
    checks = ""
    if data_port:
        checks = (f"    (TIMINGCHECK\n      (SETUPHOLD (posedge {data_port}) (posedge CLK) (0:0:0) (213:222:232))\n"
                  f"      (SETUPHOLD (negedge {data_port}) (posedge CLK) (0:0:0) (213:222:232))\n    )\n")
    return (f"  (CELL\n    (CELLTYPE \"TRELLIS_FF\")\n    (INSTANCE {instance})\n    (DELAY\n      (ABSOLUTE\n"
            f"        (IOPATH CLK Q (329:362:395) (329:362:395))\n      )\n    )\n{checks}    )\n")


def test_crossing_paths_fails_a_reset_sync_output_read_as_data(tmp_path):
    reset_out = "reset_catch.reset_out_TRELLIS_FF_Q"
    sync_source = "rtl/common/sync_bit.sv:16.5"
    clock = "\\$gbuf\\$clk_sys/CLKO"

    # The caught reset through a LUT into a state flop, as a state machine that reads it would be
    lut = ("  (CELL\n    (CELLTYPE \"TRELLIS_COMB\")\n    (INSTANCE state_lut)\n    (DELAY\n      (ABSOLUTE\n"
           "        (IOPATH A F (90:99:108) (90:99:108))\n        (IOPATH B F (95:104:113) (95:104:113))\n"
           "      )\n    )\n    )\n")
    read = reset_case(
        tmp_path, "read_as_data",
        {"state_lut": ("TRELLIS_COMB", {"A": 18, "B": 21, "F": 20}, None, None),
         "state_reg": ("TRELLIS_FF", {"CLK": 7, "DI": 20, "Q": 21}, "LSR_OVER_CE", None)},
        [(f"{reset_out}/Q", "state_lut/A"), ("state_reg/Q", "state_lut/B"), ("state_lut/F", "state_reg/DI"),
         (clock, "state_reg/CLK")],
        lut + sdf_flop("state_reg", "DI"))
    result = subprocess.run([sys.executable, "scripts/crossing_paths.py", *read], cwd=ROOT, capture_output=True,
                            text=True)
    assert result.returncode == 1
    assert f"DATA  {reset_out} -> state_reg/DI through 1 LUTs" in result.stdout
    assert "1 reset_sync output pins read as data" in result.stdout

    # The caught reset into a two-flop synchronizer, and into the reset and enable of a flop that it
    # resets asynchronously, passes
    def synchronized(srmode):
        return reset_case(
            tmp_path, f"synchronized_{srmode}",
            {"lock_sync.chain_TRELLIS_FF_Q": ("TRELLIS_FF", {"CLK": 7, "M": 18, "Q": 22}, "ASYNC", sync_source),
             "lock_sync.data_out_TRELLIS_FF_Q": ("TRELLIS_FF", {"CLK": 7, "M": 22, "Q": 23}, "ASYNC", sync_source),
             "held_reg": ("TRELLIS_FF", {"CLK": 7, "LSR": 18, "CE": 18, "Q": 24}, srmode, None)},
            [(f"{reset_out}/Q", "lock_sync.chain_TRELLIS_FF_Q/M"),
             ("lock_sync.chain_TRELLIS_FF_Q/Q", "lock_sync.data_out_TRELLIS_FF_Q/M"),
             (f"{reset_out}/Q", "held_reg/LSR"), (f"{reset_out}/Q", "held_reg/CE"),
             (clock, "lock_sync.chain_TRELLIS_FF_Q/CLK"),
             (clock, "lock_sync.data_out_TRELLIS_FF_Q/CLK"), (clock, "held_reg/CLK")],
            sdf_flop("lock_sync.chain_TRELLIS_FF_Q", "M") + sdf_flop("lock_sync.data_out_TRELLIS_FF_Q", "M")
            + sdf_flop("held_reg", "LSR"))
    result = subprocess.run([sys.executable, "scripts/crossing_paths.py", *synchronized("ASYNC")], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    for line in ("1 synchronizer first stage", "1 asynchronous set or reset", "1 next reset_sync stage",
                 "1 data or enable pin of a flop that the same reset holds", "reset_sync outputs read as data: 0"):
        assert line in re.sub(r"\s+", " ", result.stdout)

    # A synchronous reset pin samples the caught reset as data, and so does the enable of that flop
    result = subprocess.run([sys.executable, "scripts/crossing_paths.py", *synchronized("LSR_OVER_CE")], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert f"DATA  {reset_out} -> held_reg/LSR through 0 LUTs: synchronous set or reset pin" in result.stdout
    assert f"DATA  {reset_out} -> held_reg/CE through 0 LUTs" in result.stdout
    assert "2 reset_sync output pins read as data" in result.stdout


def shell_case(tmp_path, route_ps=900, sdram_mhz=120.0, detailed=True, clocks=("corr", "sys", "sdram", "rx", "sample", "ref"),
               enable_ps=1000):
    def cell(kind, directions, connections, parameters=None):
        return {"type": kind, "parameters": parameters or {}, "port_directions": directions, "connections": connections}

    pad = {"B": "inout", "O": "output"}
    iddr = {"PADDI": "input", "DI": "input", "CLK": "input", "INDD": "output"}
    cells = {
        "dq_pad": cell("TRELLIS_IO", pad, {"B": [1], "O": [4]}),
        "dq_iol": cell("IOLOGIC", {"PADDI": "input", "CLK": "input", "INFF": "output"},
                       {"PADDI": [4], "CLK": [10], "INFF": [5]}, {"CLKIMUX": "INV", "FF.INREGMODE": "FF"}),
        "dq_read": cell("TRELLIS_FF", {"M": "input", "CLK": "input", "Q": "output"}, {"M": [5], "CLK": [10], "Q": [6]},
                        {"CLKMUX": "CLK"}),
        "rxd_pad": cell("TRELLIS_IO", pad, {"B": [2], "O": [7]}),
        "rxd_iol": cell("SIOLOGIC", iddr, {"PADDI": [7], "INDD": [8], "DI": [8], "CLK": [11]}, {"CLKIMUX": "CLK"}),
        "ctl_pad": cell("TRELLIS_IO", pad, {"B": [3], "O": [9]}),
        "ctl_iol": cell("SIOLOGIC", iddr, {"PADDI": [9], "INDD": [12], "DI": [12], "CLK": [11]}, {"CLKIMUX": "CLK"}),
    }
    netlist = {"modules": {"top": {
        "ports": {"sdram_dq": {"direction": "inout", "bits": [1]}, "rgmii_rxd": {"direction": "input", "bits": [2]},
                  "rgmii_rx_ctl": {"direction": "input", "bits": [3]}},
        "netnames": {"$glbnet$clk_sdram": {"bits": [10]}, "$glbnet$rgmii_rxc$TRELLIS_IO_IN": {"bits": [11]}},
        "cells": cells}}}

    def delay(value):
        return f"({value}:{value}:{value}) ({value}:{value}:{value})"

    lines = ["(DELAYFILE", '(SDFVERSION "3.0")', '(DESIGN "top")', "(DIVIDER /)", "(TIMESCALE 1ps)",
             "(CELL", '(CELLTYPE "top")', "(INSTANCE )", "(DELAY", "(ABSOLUTE"]
    for source, target, value in [("sdram_buffer/CLKO", "dq_iol/CLK", 0), ("sdram_buffer/CLKO", "dq_read/CLK", 0),
                                  ("rx_buffer/CLKO", "rxd_iol/CLK", 0), ("rx_buffer/CLKO", "ctl_iol/CLK", 0),
                                  ("dq_pad/O", "dq_iol/PADDI", 50), ("dq_iol/INFF", "dq_read/M", route_ps),
                                  ("rxd_pad/O", "rxd_iol/PADDI", 50), ("rxd_iol/INDD", "rxd_iol/DI", 100),
                                  ("ctl_pad/O", "ctl_iol/PADDI", 50), ("ctl_iol/INDD", "ctl_iol/DI", 100),
                                  ("sdram_buffer/CLKO", "dq_drive/CLK", 0), ("dq_drive/Q", "dq_invert/A", enable_ps),
                                  ("dq_invert/F", "dq_pad/T", 100)]:
        lines.append(f"(INTERCONNECT {source} {target} {delay(value)})")
    lines += [")", ")", ")"]
    lines += ["(CELL", '(CELLTYPE "IOLOGIC")', "(INSTANCE dq_iol)", "(DELAY", "(ABSOLUTE",
              f"(IOPATH CLK INFF {delay(500)})", ")", ")", ")"]
    lines += ["(CELL", '(CELLTYPE "TRELLIS_FF")', "(INSTANCE dq_drive)", "(DELAY", "(ABSOLUTE",
              f"(IOPATH CLK Q {delay(400)})", ")", ")", ")"]
    lines += ["(CELL", '(CELLTYPE "TRELLIS_COMB")', "(INSTANCE dq_invert)", "(DELAY", "(ABSOLUTE",
              f"(IOPATH A F {delay(200)})", ")", ")", ")"]
    lines += ["(CELL", '(CELLTYPE "TRELLIS_FF")', "(INSTANCE dq_read)", "(TIMINGCHECK",
              "(SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))", ")", ")"]
    for name in ("rxd_iol", "ctl_iol"):
        lines += ["(CELL", '(CELLTYPE "SIOLOGIC")', f"(INSTANCE {name})", "(TIMINGCHECK",
                  "(SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (0:0:0))", ")", ")"]
    lines.append(")")

    nets = {"corr": "$glbnet$clk_corr", "sys": "$glbnet$clk_sys", "sdram": "$glbnet$clk_sdram",
            "rx": "$glbnet$rgmii_rxc$TRELLIS_IO_IN", "sample": "$glbnet$fe_clk$TRELLIS_IO_IN", "ref": "clk_ref_global"}
    fmax = {nets[name]: {"achieved": sdram_mhz if name == "sdram" else 200.0, "constraint": 100.0} for name in clocks}
    report = {"fmax": fmax, "critical_paths": [], "utilization": {}}
    if detailed:
        report["detailed_net_timings"] = [{"driver": "dq_iol", "port": "INFF", "event": "posedge $glbnet$clk_sdram",
                                           "endpoints": [], "net": "dq_sample", "sources": []}]

    paths = {"netlist": tmp_path / "routed.json", "sdf": tmp_path / "shell.sdf", "report": tmp_path / "report.json"}
    paths["netlist"].write_text(json.dumps(netlist))
    paths["sdf"].write_text("\n".join(lines) + "\n")
    paths["report"].write_text(json.dumps(report))
    return [f"--{key}={value}" for key, value in paths.items()]


def test_shell_check_holds_clocks_and_the_half_cycle_capture(tmp_path):
    script = "tb/shell/check_shell.py"
    assert run(script, *shell_case(tmp_path)) == 0

    # A slow clock, a raised target, a missing clock, a half-cycle path over 5 ns or a late enable fails
    assert run(script, *shell_case(tmp_path, sdram_mhz=95.0)) == 1
    assert run(script, *shell_case(tmp_path), "--target", "sdram=250") == 1
    assert run(script, *shell_case(tmp_path, clocks=("corr", "sdram", "rx", "sample", "ref"))) == 1
    assert run(script, *shell_case(tmp_path, route_ps=4600)) == 1
    assert run(script, *shell_case(tmp_path, enable_ps=2400)) == 1

    # A cut SDF, a line it cannot read, a missing section or a missing file stops the check
    arguments = shell_case(tmp_path)
    sdf = tmp_path / "shell.sdf"
    text = sdf.read_text()
    sdf.write_text(text[: len(text) // 2])
    assert run(script, *arguments) == 2
    sdf.write_text(text.replace("(IOPATH CLK INFF", "(IOPATH CLK INFF (1:2"))
    assert run(script, *arguments) == 2
    assert run(script, *shell_case(tmp_path, detailed=False)) == 2
    (tmp_path / "routed.json").unlink()
    assert run(script, *arguments) == 2


def adder_cell(carry_in, carry_out, inputs, sums, inits=("0000000000000001", "0000000000000010")):
    return {"type": "CCU2C",
            "parameters": {"INIT0": inits[0], "INIT1": inits[1], "INJECT1_0": "NO", "INJECT1_1": "NO"},
            "port_directions": {"CIN": "input", "A0": "input", "A1": "input", "B0": "input", "B1": "input",
                                "COUT": "output", "S0": "output", "S1": "output"},
            "connections": {"CIN": [carry_in], "A0": [inputs[0]], "A1": [inputs[1]], "B0": ["0"], "B1": ["0"],
                            "COUT": [carry_out], "S0": [sums[0]], "S1": [sums[1]]}}


def test_fold_carry_inputs_folds_only_constant_zero_chains_with_a_free_half(tmp_path):
    cells = {
        "free_low": adder_cell("0", 20, (1, 2), (40, 41)),
        "free_high": adder_cell(20, "x", (3, 4), (42, 43), ("0000000000000011", "0000000000000100")),
        "full": adder_cell("0", 21, (5, 6), (44, 45)),
        "one": adder_cell("1", "x", (5, 6), (46, 47)),
        "logic": adder_cell(60, "x", (5, 6), (48, 49)),
        "tapped_low": adder_cell("0", 22, (1, 2), (50, 51)),
        "tapped_high": adder_cell(22, "x", (3, 4), (52, 53)),
        "gate": {"type": "LUT4", "port_directions": {"A": "input", "B": "input", "Z": "output"},
                 "connections": {"A": [1], "B": [22], "Z": [60]}},
    }
    design = {"modules": {"top": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "ports": {"sum": {"direction": "output", "bits": [40, 41, 42, 44, 45, 46, 48, 50, 51, 52]},
                  "carry": {"direction": "output", "bits": [21]}},
        "cells": cells, "netnames": {}}}}
    source = tmp_path / "in.json"
    target = tmp_path / "out.json"
    source.write_text(json.dumps(design))
    assert run("flow/fold_carry_inputs.py", str(source), str(target)) == 0
    folded = json.loads(target.read_text())["modules"]["top"]["cells"]

    # Every half of the free chain moves up by one place behind a zero generator
    low = folded["free_low"]
    high = folded["free_high"]
    assert low["connections"]["CIN"] == ["x"]
    assert low["parameters"]["INIT0"] == "0" * 16
    assert [low["connections"][port] for port in ("A0", "B0", "S0")] == [["x"], ["x"], ["x"]]
    assert low["connections"]["A1"] == [1] and low["connections"]["S1"] == [40]
    assert low["parameters"]["INIT1"] == "0000000000000001"
    assert high["connections"]["A0"] == [2] and high["connections"]["S0"] == [41]
    assert high["parameters"]["INIT0"] == "0000000000000010"
    assert high["connections"]["A1"] == [3] and high["connections"]["S1"] == [42]
    assert high["parameters"]["INIT1"] == "0000000000000011"
    assert low["connections"]["COUT"] == [20] and high["connections"]["CIN"] == [20]

    # A full chain, a constant 1, a carry from logic and a read carry stay as they were
    for name in ("full", "one", "logic", "tapped_low", "tapped_high", "gate"):
        assert folded[name] == cells[name], name

    # A netlist without a top module, without carries or with a forked carry fails
    broken = copy.deepcopy(design)
    broken["modules"]["top"]["attributes"] = {}
    source.write_text(json.dumps(broken))
    assert run("flow/fold_carry_inputs.py", str(source), str(target)) != 0
    broken = copy.deepcopy(design)
    broken["modules"]["top"]["cells"] = {"gate": cells["gate"]}
    source.write_text(json.dumps(broken))
    assert run("flow/fold_carry_inputs.py", str(source), str(target)) != 0
    broken = copy.deepcopy(design)
    broken["modules"]["top"]["cells"]["one"]["connections"]["CIN"] = [20]
    source.write_text(json.dumps(broken))
    assert run("flow/fold_carry_inputs.py", str(source), str(target)) != 0


CARRY_TOP = "carry_chains"
CARRY_VECTORS = 3000

CARRY_BENCH = """\
module carry_bench;
    reg clk = 0;
    reg rst = 1;
{inputs}
{outputs}
    reference_netlist reference (.clk(clk), .rst(rst), {input_ports},
{reference_ports});
    candidate_netlist candidate (.clk(clk), .rst(rst), {input_ports},
{candidate_ports});
    integer vector;
    integer index;
    integer mismatches = 0;
    integer unknown = 0;
    initial begin
        for (vector = 0; vector < {vectors} && mismatches < 10; vector = vector + 1) begin
{randomize}
            rst = vector < 2;
            #5;
{compare}
            clk = 1;
            #5;
            clk = 0;
        end
        $display("carry_bench: %0d vectors, %0d mismatches, %0d unknown", vector, mismatches, unknown);
        $finish;
    end
endmodule
"""


def tool(*arguments, cwd=None):
    result = subprocess.run(arguments, cwd=cwd, capture_output=True, text=True)
    assert result.returncode == 0, f"{arguments[0]} failed:\n{result.stdout[-3000:]}{result.stderr[-3000:]}"
    return result.stdout


def netlist_verilog(netlist, name, build):
    # Open every output left at x, because Icarus cannot drive a constant from a port
    design = copy.deepcopy(netlist)
    for cell in design["modules"][CARRY_TOP]["cells"].values():
        directions = cell.get("port_directions", {})
        for port in [port for port, bits in cell["connections"].items()
                     if directions.get(port) == "output" and bits == ["x"]]:
            del cell["connections"][port]
    source = build / f"{name}.json"
    source.write_text(json.dumps(design))

    # Split the output ports into bits, because Icarus re-evaluates a whole wide vector on every bit that changes
    target = build / f"{name}.v"
    tool("yosys", "-q", "-p", f"read_json {source}; splitnets -ports {CARRY_TOP}/o:*; opt_clean -purge; "
         f"rename {CARRY_TOP} {name}_netlist; write_verilog -noattr {target}")
    return target


def compare_netlists(reference, candidate, build):
    ports = reference["modules"][CARRY_TOP]["ports"]
    inputs = {name: len(port["bits"]) for name, port in ports.items()
              if port["direction"] == "input" and name not in ("clk", "rst")}
    outputs = {name: len(port["bits"]) for name, port in ports.items() if port["direction"] == "output"}
    assert all(width <= 32 for width in inputs.values())

    # Write a bench that drives both netlists with the same random inputs
    def connections(side):
        return ",\n".join(f"        .\\{name}[{bit}] ({name}_{side}[{bit}])" if width > 1 else
                          f"        .{name}({name}_{side})"
                          for name, width in outputs.items() for bit in range(width))

    bench = CARRY_BENCH.format(
        inputs="\n".join(f"    reg [{width - 1}:0] {name} = 0;" for name, width in inputs.items()),
        outputs="\n".join(f"    wire [{width - 1}:0] {name}_{side};" for name, width in outputs.items()
                          for side in ("reference", "candidate")),
        input_ports=", ".join(f".{name}({name})" for name in inputs),
        reference_ports=connections("reference"), candidate_ports=connections("candidate"),
        vectors=CARRY_VECTORS,
        randomize="\n".join(f"            {name} = $random;" for name in inputs),
        compare="\n".join(f"""\
            if (^{name}_reference === 1'bx)
                unknown = unknown + 1;
            if ({name}_reference !== {name}_candidate) begin
                mismatches = mismatches + 1;
                for (index = 0; index < {width} && mismatches <= 3; index = index + 1)
                    if ({name}_reference[index] !== {name}_candidate[index])
                        $display("vector %0d: {name}[%0d] is %b, expected %b", vector, index,
                                 {name}_candidate[index], {name}_reference[index]);
            end""" for name, width in outputs.items()))
    (build / "carry_bench.v").write_text(bench)

    # Simulate both netlists on the cell models of Yosys
    # The library includes its flip-flop and I/O files twice, so NO_INCLUDES keeps the second copy out.
    library = Path(tool("yosys-config", "--datdir").strip()) / "ecp5"
    sources = [netlist_verilog(reference, "reference", build), netlist_verilog(candidate, "candidate", build)]
    tool("iverilog", "-g2012", "-DNO_INCLUDES", "-I", str(library), "-o", str(build / "carry_bench.vvp"),
         str(build / "carry_bench.v"), *map(str, sources), str(library / "cells_sim.v"))
    output = tool("vvp", "-n", str(build / "carry_bench.vvp"))
    print(output)
    summary = re.search(r"carry_bench: (\d+) vectors, (\d+) mismatches, (\d+) unknown", output)
    assert summary, "the bench printed no summary"
    vectors, mismatches, unknown = map(int, summary.groups())
    assert unknown == 0, "the reference netlist gave unknown outputs"
    assert vectors == CARRY_VECTORS or mismatches > 0
    return mismatches


def carry_chain_heads(before, after):
    cells = after["modules"][CARRY_TOP]["cells"]
    return sorted(name for name, cell in before["modules"][CARRY_TOP]["cells"].items()
                  if cell["type"] == "CCU2C" and cell["connections"]["CIN"] == ["0"]
                  and cells[name]["connections"]["CIN"] == ["x"])


@pytest.fixture(scope="module")
def carry_netlists(tmp_path_factory):
    # A missing tool fails the check, it does not skip it
    for name in ("yosys", "yosys-config", "iverilog", "vvp"):
        assert shutil.which(name), f"{name} is not installed"
    build = tmp_path_factory.mktemp("carry")

    # Synthesize, trim and fold the carry chain cases
    print(f"carry chains: synthesizing into {build}", flush=True)
    design = ROOT / "tests" / "cases" / "carry_chains.v"
    tool("yosys", "-q", "-p", f"read_verilog -sv {design}; synth_ecp5 -nowidelut -top {CARRY_TOP}; "
         f"write_json {build / 'raw.json'}")
    assert run("flow/trim_carry_outputs.py", str(build / "raw.json"), str(build / "trimmed.json")) == 0
    assert run("flow/fold_carry_inputs.py", str(build / "trimmed.json"), str(build / "folded.json")) == 0
    return {name: json.loads((build / f"{name}.json").read_text()) for name in ("trimmed", "folded")}, build


def test_fold_carry_inputs_keeps_the_logic_of_every_chain(carry_netlists):
    netlists, build = carry_netlists
    heads = carry_chain_heads(netlists["trimmed"], netlists["folded"])
    print(f"carry chains: {len(heads)} chains folded")
    assert heads, "no chain was folded"

    # Count the carry cells on both sides
    def carries(netlist):
        return sum(1 for cell in netlist["modules"][CARRY_TOP]["cells"].values() if cell["type"] == "CCU2C")

    assert carries(netlists["folded"]) == carries(netlists["trimmed"])
    assert compare_netlists(netlists["trimmed"], netlists["folded"], build) == 0


def test_carry_comparison_catches_a_spoiled_fold(carry_netlists):
    netlists, build = carry_netlists
    heads = carry_chain_heads(netlists["trimmed"], netlists["folded"])
    assert heads, "no chain was folded"

    # Spoil the generator or the shift of one folded chain of at least two cells
    def spoiled(change):
        netlist = copy.deepcopy(netlists["folded"])
        cells = netlist["modules"][CARRY_TOP]["cells"]
        following = {cell["connections"]["CIN"][0]: cell for cell in cells.values()
                     if cell["type"] == "CCU2C" and isinstance(cell["connections"]["CIN"][0], int)}
        head = next(cells[name] for name in heads if cells[name]["connections"]["COUT"][0] in following)
        change(head, following[head["connections"]["COUT"][0]])
        return netlist

    def generator_all_ones(head, second):
        head["parameters"]["INIT0"] = "1" * 16

    def generator_carries_one(head, second):
        head["parameters"]["INIT0"] = "0000000000001111"
        head["connections"]["C0"] = ["1"]
        head["connections"]["D0"] = ["1"]

    def half_dropped(head, second):
        for port in "ABCD":
            head["connections"][f"{port}1"] = second["connections"][f"{port}0"]
        head["parameters"]["INIT1"] = second["parameters"]["INIT0"]

    for change in (generator_all_ones, generator_carries_one, half_dropped):
        print(f"carry chains: {change.__name__}", flush=True)
        assert compare_netlists(netlists["trimmed"], spoiled(change), build) > 0, change.__name__


def coverage_point(path, line, kind, lines, count):
    kind_name = "line" if kind == "block" else "branch"
    keys = f"\x01f\x02{path}\x01l\x02{line}\x01n\x025\x01t\x02{kind_name}\x01page\x02v_{kind_name}/blanking" \
           f"\x01o\x02{kind}\x01S\x02{lines}\x01h\x02TOP.aniseed_core.corr"
    return f"C '{keys}' {count}\n"


def test_coverage_report_fails_on_bad_data_and_a_shortfall(tmp_path):
    source = tmp_path / "rtl" / "corr" / "blanking.sv"
    source.parent.mkdir(parents=True)
    source.write_text("module blanking;\n    always_comb begin\n        a = b;\n        c = d;\n    end\n"
                      "`ifndef SYNTHESIS\n    always @(posedge clock)\n        if (a) $error(\"a\");\n`endif\n"
                      "endmodule\n")
    sources = tmp_path / "rtl_files.f"
    sources.write_text(f"{source}\n")
    data = tmp_path / "data"
    data.mkdir()
    merged = tmp_path / "merged.dat"

    # Two cases, the merge their sum, and the checker lines of the guard left out
    def write(name, counts):
        points = [(2, "block", "2-4"), (3, "if", "3"), (7, "block", "7-8")]
        path = merged if name == "merged" else data / f"{name}.dat"
        path.write_text("# SystemC::Coverage-3\n" + "".join(coverage_point(source, line, kind, lines, count)
                                                           for (line, kind, lines), count in zip(points, counts)))
        return path

    def report(*extra):
        result = subprocess.run([sys.executable, "scripts/coverage_report.py", str(merged), "--data", str(data),
                                 "--cases", "first", "second", "--sources", str(sources), "--commit", "test",
                                 "--markdown", str(tmp_path / "coverage.md"), *extra],
                                cwd=ROOT, capture_output=True, text=True)
        print(result.stdout)
        return result.returncode, result.stdout

    def fails_with(text):
        code, output = report()
        return code != 0 and text in output

    write("first", [3, 0, 0])
    write("second", [2, 1, 0])
    write("merged", [5, 1, 0])
    assert report()[0] == 0
    table = (tmp_path / "coverage.md").read_text()
    assert "3 of 3 lines covered (100.0 %)" in table and table.count("`ifndef SYNTHESIS` region | 1 | 1 |") == 2

    # Two lines that no case reaches are a shortfall
    write("first", [0, 0, 0])
    write("second", [0, 1, 0])
    write("merged", [0, 1, 0])
    assert fails_with("33.3 % is under the target of 90 %")
    assert report("--target", "30")[0] == 0
    write("first", [3, 0, 0])
    write("second", [2, 1, 0])
    write("merged", [5, 1, 0])

    # A truncated, missing or unparsable file, a merge that is not the sum, and no point at all
    whole = write("second", [2, 1, 0]).read_text()
    (data / "second.dat").write_text(whole[:-20])
    assert fails_with("truncated")
    (data / "second.dat").write_text(whole[:whole.rindex("C '")])
    assert fails_with("second.dat holds 2 points, the merge 3")
    (data / "second.dat").unlink()
    assert fails_with("second.dat does not exist")
    write("second", [2, 1, 0])
    merged.write_text(merged.read_text() + "C 'no attributes'\n")
    assert fails_with("cannot parse")
    write("merged", [5, 2, 0])
    assert fails_with("differ from the sum")
    for path in (data / "first.dat", data / "second.dat", merged):
        path.write_text("# SystemC::Coverage-3\n")
    assert fails_with("holds no coverage point")
