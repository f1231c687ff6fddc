#!/bin/sh
# Out-of-context synthesis and place and route of fft512
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/fft/ooc}
seed=${SEED:-1}
mkdir -p "$build"

echo "ooc_fft: synthesis"
cd "$root"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l "$build/yosys.log" \
    -p "read_slang -v $cells -f flow/rtl_est_cores.f --top fft512" \
    -p "synth_ecp5 -top fft512 -json $build/fft512.json" \
    -p "tee -o $build/stat.txt stat"

echo "ooc_fft: place and route, seed $seed"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 167 --timing-allow-fail \
    --seed "$seed" --json "$build/fft512.json" \
    --report "$build/report.json" --log "$build/nextpnr.log" -q

echo "ooc_fft: summary"
grep -E "^\s+[0-9]+\s+(MULT18X18D|DP16KD|TRELLIS_FF|LUT4|CCU2C|TRELLIS_DPR16X4)$" "$build/stat.txt"
grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D):" "$build/nextpnr.log"
grep -E "Max frequency for clock" "$build/nextpnr.log" | tail -1

# Check the multipliers, block RAMs and routed frequency
python3 "$root/tb/unit/fft/check_ooc.py" "$build"
