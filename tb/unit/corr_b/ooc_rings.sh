#!/bin/sh
# Out-of-context synthesis and place and route of the history rings
# SEED, BUILD, FREQUENCY (sys target in MHz) and RINGS_SOURCE (another rings file) override the defaults.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/corr_b/ooc_rings}
seed=${SEED:-1}
frequency=${FREQUENCY:-167}
rings=${RINGS_SOURCE:-rtl/corr/history_rings.sv}
mkdir -p "$build"
cd "$root"

echo "ooc_rings: synthesis of $rings"
yosys -q -l "$build/yosys.log" \
    -p "read_slang -DSYNTHESIS $rings rtl/est/estimator_ebr_declaration.sv --top history_rings" \
    -p "synth_ecp5 -nowidelut -top history_rings -json $build/history_rings.json" \
    -p "tee -q -o $build/stat.txt stat"

# Give each clock its own target
cat > "$build/clocks.py" <<PY
ctx.addClock("clk_corr", 81.84)
ctx.addClock("clk_sys", $frequency)
PY

echo "ooc_rings: place and route, seed $seed, sys at $frequency MHz"
rm -f "$build/report.json" "$build/history_rings.sdf" "$build/nextpnr.out"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 \
    --pre-pack "$build/clocks.py" --pre-place tb/unit/corr_b/ooc_rings_floorplan.py \
    --seed "$seed" --json "$build/history_rings.json" \
    --report "$build/report.json" --sdf "$build/history_rings.sdf" \
    --write "$build/history_rings.routed.json" --log "$build/nextpnr.log" -q > "$build/nextpnr.out" 2>&1 || true

echo "ooc_rings: summary"
python3 - "$build" "$frequency" <<'PY'
import json, re, sys
from pathlib import Path

build = Path(sys.argv[1])
target = float(sys.argv[2])
stat = (build / "stat.txt").read_text()
cells = dict((name, int(count)) for count, name in
             re.findall(r"^\s+(\d+)\s+(LUT4|CCU2C|TRELLIS_FF|DP16KD|PDPW16KD)\s*$", stat, re.M))
for name in ("LUT4", "TRELLIS_FF"):
    if name not in cells:
        sys.exit(f"ooc_rings: no {name} count in the synthesis report")
    print(f"ooc_rings: {name} {cells[name]}")

# Eighteen RAMs in each of the four rings
rams = cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
print(f"ooc_rings: block RAMs {rams}")
if rams != 72:
    sys.exit(f"ooc_rings: {rams} block RAMs, exactly 72 expected")

output = (build / "nextpnr.out").read_text()
if "ooc_rings_floorplan:" not in output:
    sys.exit("ooc_rings: the floorplan script did not run")
for line in output.splitlines():
    if "ooc_rings_floorplan:" in line:
        print("ooc_rings:", line.split("ooc_rings_floorplan:")[1].strip())

report_path = build / "report.json"
if not report_path.exists():
    sys.exit("ooc_rings: place and route gave no timing report")
report = json.loads(report_path.read_text())
clocks = report.get("fmax", {})
if "clk_sys" not in clocks or "clk_corr" not in clocks:
    sys.exit(f"ooc_rings: clocks in the timing report are {sorted(clocks)}, clk_sys and clk_corr expected")
failed = False
for name, entry in sorted(clocks.items()):
    print(f"ooc_rings: {name} achieved {entry['achieved']:.1f} MHz, constraint {entry['constraint']:.1f} MHz")
    failed |= entry["achieved"] < entry["constraint"]

# Show the critical path of each clock
for path in report.get("critical_paths", []):
    print(f"ooc_rings: critical path {path['from']} -> {path['to']}")
    total = 0.0
    for step in path["path"]:
        total += step["delay"]
        print(f"ooc_rings:   {step['type']:8s} {step['delay']:6.3f} ns  {total:6.3f} ns  "
              f"{step['from']['cell']} -> {step['to']['cell']}")
if failed:
    sys.exit("ooc_rings: timing FAILED")
print("ooc_rings: timing met")
PY
