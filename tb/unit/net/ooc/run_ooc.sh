#!/usr/bin/env bash
# Out-of-context synthesis and place and route of the network unit
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
build=${BUILD:-$root/build/net}/ooc
seed=${SEED:-1}
mkdir -p "$build"

for tool in yosys nextpnr-ecp5; do
    command -v "$tool" >/dev/null || { echo "$tool not found"; exit 1; }
done

rtl_files=("$root/rtl/common/reset_sync.sv" "$root/rtl/common/sync_bit.sv" "$root/rtl/common/register_slice.sv"
           "$root/rtl/est/estimator_ebr_declaration.sv")
while read -r line; do
    [ -n "$line" ] && rtl_files+=("$root/$line")
done < "$root/flow/rtl_net.f"

echo "synthesizing net_subsystem alone"
yosys -q -l "$build/unit_yosys.log" -p "read_slang -DSYNTHESIS ${rtl_files[*]} --top net_subsystem; \
    synth_ecp5 -nowidelut -top net_subsystem; tee -q -o $build/unit_utilization.txt stat"
grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|DPR16X4|PFUMX|L6MUX21" "$build/unit_utilization.txt"

echo "synthesizing the wrapper"
yosys -q -l "$build/ooc_yosys.log" -p "read_slang -DSYNTHESIS ${rtl_files[*]} $here/net_ooc.sv --top net_ooc; \
    synth_ecp5 -nowidelut -top net_ooc -json $build/net_ooc.json; tee -q -o $build/ooc_utilization.txt stat"

# SYS_MHZ replaces the sys constraint, for example to see the check fail
sys_mhz=${SYS_MHZ:-167}
sed "s/^FREQUENCY PORT \"clk_sys\" .*/FREQUENCY PORT \"clk_sys\" $sys_mhz MHz;/" "$here/net_ooc.lpf" > "$build/net_ooc.lpf"

# Let nextpnr finish a failing route, so the report, the SDF and the routed netlist are written and
# the check below gives the verdict
echo "placing and routing at $sys_mhz MHz for sys, seed $seed"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf "$build/net_ooc.lpf" \
    --json "$build/net_ooc.json" --report "$build/report.json" --placer "${PLACER:-heap}" --seed "$seed" \
    --threads "${THREADS:-1}" --timing-allow-fail --sdf "$build/net_ooc.sdf" --write "$build/net_ooc.routed.json" \
    -l "$build/nextpnr.log" -q
grep -E "Max frequency for clock|Info: Device utilisation" -A0 "$build/nextpnr.log" | tail -8
python3 - "$build/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
failed = False
for name in ("clk_sys", "clk_rx", "clk_corr", "clk_sdram"):
    if not any(name in clock for clock in report["fmax"]):
        print(f"{name}: missing from the timing report")
        failed = True
for clock, data in report["fmax"].items():
    ok = data["achieved"] >= data["constraint"]
    failed |= not ok
    print(f"{clock}: {data['achieved']:.1f} MHz against {data['constraint']:.1f} MHz {'met' if ok else 'NOT met'}")
sys.exit(1 if failed else 0)
PY
