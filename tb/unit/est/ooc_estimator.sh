#!/bin/sh
# Out-of-context synthesis and place and route of block_estimator
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/est/ooc}
seed=${SEED:-1}
mkdir -p "$build"
cd "$root"

echo "ooc_estimator: synthesis"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l "$build/yosys.log" \
    -p "read_slang -DSYNTHESIS -v $cells rtl/common/reset_sync.sv rtl/common/register_slice.sv -f flow/rtl_est_cores.f -f flow/rtl_est.f --top block_estimator" \
    -p "synth_ecp5 -nowidelut -top block_estimator -json $build/block_estimator.json" \
    -p "tee -q -o $build/stat.txt stat"

echo "ooc_estimator: place and route, seed $seed"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 167 \
    --seed "$seed" --json "$build/block_estimator.json" \
    --report "$build/report.json" --sdf "$build/block_estimator.sdf" \
    --write "$build/block_estimator.routed.json" --log "$build/nextpnr.log" -q || true

echo "ooc_estimator: summary"
python3 - "$build" <<'PY'
import json, re, sys
from pathlib import Path

build = Path(sys.argv[1])
stat = (build / "stat.txt").read_text()
cells = dict((name, int(count)) for count, name in
             re.findall(r"^\s+(\d+)\s+(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D|PFUMX|L6MUX21)\s*$",
                        stat, re.M))
for name in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
    if name not in cells:
        sys.exit(f"ooc_estimator: no {name} count in the synthesis report")
    print(f"ooc_estimator: {name} {cells[name]}")

# Hold the unit to its share of multipliers and block RAMs
if cells["MULT18X18D"] > 24:
    sys.exit(f"ooc_estimator: {cells['MULT18X18D']} MULT18X18D, at most 24 allowed")
if cells["DP16KD"] > 12:
    sys.exit(f"ooc_estimator: {cells['DP16KD']} block RAMs, at most 12 allowed")

log = (build / "nextpnr.log").read_text()
for line in log.splitlines():
    if re.match(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D):", line):
        print("ooc_estimator:", line.split("Info:")[1].strip())

report_path = build / "report.json"
if not report_path.exists():
    sys.exit("ooc_estimator: place and route gave no timing report")
clocks = json.loads(report_path.read_text()).get("fmax", {})
if not clocks:
    sys.exit("ooc_estimator: no clock in the timing report")
failed = False
for name, entry in clocks.items():
    print(f"ooc_estimator: {name} achieved {entry['achieved']:.1f} MHz, constraint {entry['constraint']:.1f} MHz")
    failed |= entry["achieved"] < entry["constraint"]
if failed:
    sys.exit("ooc_estimator: timing FAILED")
print("ooc_estimator: timing met")
PY
