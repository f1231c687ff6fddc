#!/bin/sh
# Out-of-context synthesis and place and route of one correlator engine
# FREQUENCY, SEED, BUILD and ENGINE_SOURCE (another engine file) override the defaults.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/corr_b/ooc}
seed=${SEED:-1}
frequency=${FREQUENCY:-109}
engine=${ENGINE_SOURCE:-rtl/corr/correlator_engine.sv}
mkdir -p "$build"
cd "$root"

echo "ooc_correlator: synthesis"
yosys -q -l "$build/yosys.log" \
    -p "read_slang -D SYNTHESIS rtl/corr/dump_fifo.sv $engine --top correlator_engine" \
    -p "synth_ecp5 -top correlator_engine -json $build/correlator_engine.json" \
    -p "tee -q -o $build/stat.txt stat"

echo "ooc_correlator: place and route at $frequency MHz, seed $seed"
rm -f "$build/report.json"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq "$frequency" \
    --seed "$seed" --json "$build/correlator_engine.json" \
    --report "$build/report.json" --log "$build/nextpnr.log" -q || true

echo "ooc_correlator: summary"
python3 - "$build" <<'PY'
import json, re, sys
from pathlib import Path

build = Path(sys.argv[1])
stat = (build / "stat.txt").read_text()
cells = dict((name, int(count)) for count, name in
             re.findall(r"^\s+(\d+)\s+(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D|PFUMX|L6MUX21)\s*$",
                        stat, re.M))
for name in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD"):
    if name not in cells:
        sys.exit(f"ooc_correlator: no {name} count in the synthesis report")
    print(f"ooc_correlator: {name} {cells[name]}")

# Yosys leaves out a cell type that the netlist does not contain
cells.setdefault("TRELLIS_DPR16X4", 0)
print(f"ooc_correlator: TRELLIS_DPR16X4 {cells['TRELLIS_DPR16X4']}")
print(f"ooc_correlator: LUT4 with carry cells counted as two {cells['LUT4'] + 2 * cells['CCU2C']}")

# Four block RAMs per engine, the dump FIFO and the three header columns, and no multiplier
if cells["DP16KD"] != 4:
    sys.exit(f"ooc_correlator: {cells['DP16KD']} block RAMs, exactly 4 expected")
if cells.get("MULT18X18D", 0):
    sys.exit(f"ooc_correlator: {cells['MULT18X18D']} MULT18X18D, none expected")

# Sums and held tap words in distributed RAM: 70 cells of fourteen 20-bit sums, and
# seven 40-bit tap columns
if cells["TRELLIS_DPR16X4"] != 140:
    sys.exit(f"ooc_correlator: {cells['TRELLIS_DPR16X4']} TRELLIS_DPR16X4, exactly 140 expected")
if cells["TRELLIS_FF"] > 540:
    sys.exit(f"ooc_correlator: {cells['TRELLIS_FF']} TRELLIS_FF, at most 540 expected")

log = (build / "nextpnr.log").read_text()
for line in log.splitlines():
    if re.match(r"Info:\s+(Total LUT4s|TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):", line):
        print("ooc_correlator:", line.split("Info:")[1].strip())

report_path = build / "report.json"
if not report_path.exists():
    sys.exit("ooc_correlator: place and route gave no timing report")
report = json.loads(report_path.read_text())
clocks = report.get("fmax", {})
if not clocks:
    sys.exit("ooc_correlator: no clock in the timing report")
failed = False
for name, entry in clocks.items():
    print(f"ooc_correlator: {name} achieved {entry['achieved']:.1f} MHz, "
          f"constraint {entry['constraint']:.1f} MHz")
    failed |= entry["achieved"] < entry["constraint"]

# Critical path, cell by cell
for path in report.get("critical_paths", []):
    print(f"ooc_correlator: critical path {path['from']} -> {path['to']}")
    total = 0.0
    for step in path["path"]:
        total += step["delay"]
        print(f"ooc_correlator:   {step['type']:8s} {step['delay']:6.3f} ns  {total:6.3f} ns  "
              f"{step['from']['cell']} -> {step['to']['cell']}")
if failed:
    sys.exit("ooc_correlator: timing FAILED")
PY
