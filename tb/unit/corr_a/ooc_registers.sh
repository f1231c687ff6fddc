#!/bin/sh
# Out-of-context synthesis and place and route of corr_registers
# The register slave is placed and routed alone at 109 MHz, a third above the corr clock of 81.84 MHz.
# The run fails when a report is missing, when no clock is reported, or when the clock stays below
# 109 MHz. Set SEED, BUILD or SOURCE (another copy of corr_registers.sv) to change the run.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/corr_a/ooc_registers}
seed=${SEED:-1}
source=${SOURCE:-$root/rtl/corr/corr_registers.sv}
mkdir -p "$build"
cd "$root"

echo "ooc_registers: synthesis of $source"
yosys -q -l "$build/yosys.log" \
    -p "read_slang -DSYNTHESIS rtl/corr/predictor_pkg.sv rtl/corr/ca_code.sv $source --top corr_registers" \
    -p "synth_ecp5 -nowidelut -top corr_registers -json $build/corr_registers.json" \
    -p "tee -q -o $build/stat.txt stat"

echo "ooc_registers: place and route, seed $seed"
rm -f "$build/report.json"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 109 --seed "$seed" --threads 1 \
    --json "$build/corr_registers.json" --report "$build/report.json" --log "$build/nextpnr.log" -q || true

python3 - "$build" <<'PY'
import json, sys
from pathlib import Path

build = Path(sys.argv[1])
report_path = build / "report.json"
if not report_path.exists():
    sys.exit("ooc_registers: place and route gave no timing report")
report = json.loads(report_path.read_text())
clocks = report.get("fmax", {})
if not clocks:
    sys.exit("ooc_registers: no clock in the timing report")
failed = False
for name, entry in clocks.items():
    print(f"ooc_registers: {name} achieved {entry['achieved']:.1f} MHz, constraint {entry['constraint']:.1f} MHz")
    failed |= entry["achieved"] < entry["constraint"]

# The worst path of the clock, from its first source to its last sink
for path in report.get("critical_paths", []):
    if path["from"] == path["to"] and path["path"]:
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        levels = sum(1 for step in steps if step["type"] == "logic")
        print(f"ooc_registers: worst path {total:.2f} ns, {levels} logic levels, "
              f"{steps[0]['from']['cell']} -> {steps[-1]['to']['cell']}")
if failed:
    sys.exit("ooc_registers: timing FAILED")
print("ooc_registers: timing met")
PY
