#!/usr/bin/env python3
# Routed clock frequencies against the clock plan and the listed misses

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets of the clock plan, MHz, by net name pattern
TARGETS = [
    (r"clk_corr", "corr", 81.84),
    (r"clk_sys", "sys", 125.0),
    (r"rgmii_rxc", "rx", 125.0),
    (r"clk_sdram", "sdram", 100.0),
    (r"clk_tx90", "tx90", 125.0),
    (r"fe_clk", "sample", 16.368),
    (r"clk_ref", "ref", 25.0),
]


def read_misses(path):
    misses = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit(f"timing: {path.name}:{number}: expected 'kind<TAB>name<TAB>reason'")
        kind, name, reason = fields
        if kind == "clock":
            misses[name] = reason
    return misses


def main():
    parser = argparse.ArgumentParser(description="Check every routed clock against its target.")
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("--misses", default=str(ROOT / "tests" / "known_misses.tsv"))
    parser.add_argument("--markdown", help="write the clock table here")
    parser.add_argument("--side-seed", action="store_true",
                        help="report a missed clock without failing, for a seed other than the committed one")
    arguments = parser.parse_args()

    try:
        report = json.loads(Path(arguments.report).read_text())
        fmax = report["fmax"]
    except (OSError, json.JSONDecodeError, KeyError) as error:
        print(f"timing: cannot read the fmax section of {arguments.report}: {error}")
        return 2
    misses = read_misses(Path(arguments.misses))

    rows = []
    unexpected = 0
    for net, figures in fmax.items():
        domain = next(((name, target) for pattern, name, target in TARGETS if re.search(pattern, net)), None)
        if domain is None:
            print(f"timing: FAIL clock net {net} has no target in the clock plan")
            unexpected += 1
            continue
        name, target = domain
        achieved = figures["achieved"]
        met = achieved >= target
        if met and name in misses:
            verdict = "met, remove its listed miss"
            unexpected += 1
        elif met:
            verdict = "met"
        elif name in misses:
            verdict = "MISSED, listed"
        elif arguments.side_seed:
            verdict = "MISSED on this side seed"
        else:
            verdict = "MISSED"
            unexpected += 1
        rows.append((name, target, achieved, verdict))
        print(f"timing: {name:<9} {achieved:8.2f} MHz against {target:8.3f} MHz  {verdict}")

    for name in misses:
        if name not in {row[0] for row in rows}:
            print(f"timing: FAIL listed miss {name} has no clock in the report")
            unexpected += 1

    if not rows:
        print("timing: FAIL no clock in the report")
        return 2

    if arguments.markdown:
        with open(arguments.markdown, "w") as handle:
            handle.write("| Clock | Target (MHz) | Achieved (MHz) | Result |\n|---|---|---|---|\n")
            for name, target, achieved, verdict in rows:
                handle.write(f"| {name} | {target:.3f} | {achieved:.2f} | {verdict} |\n")

    met = sum(1 for row in rows if row[3] == "met")
    print(f"timing: {met} passed, {unexpected} failed, {len(rows) - met} clock(s) short of target")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
