#!/usr/bin/env bash
# Snapshot unit testbench under Icarus, and its run against a stub with a wrong read latency
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build}/unit_sdram
mkdir -p "$build"

command -v iverilog >/dev/null || { echo "iverilog not found"; exit 1; }

rtl_files=("$root/rtl/common/sync_bit.sv" "$root/rtl/common/reset_sync.sv")
while read -r line; do
    [ -n "$line" ] && rtl_files+=("$root/$line")
done < "$root/flow/rtl_sdram.f"

# Compile and run once, and keep the log
run() {
    local name=$1
    shift
    iverilog -g2012 -o "$build/$name.vvp" -s sdram_tb "$@" "${rtl_files[@]}" "$here/sdram_stub.sv" \
        "$here/sdram_tb.sv" 2> >(grep -v "sorry: constant selects" >&2)
    vvp -n "$build/$name.vvp" | tee "$build/$name.log"
}

# Run the cases, which must all pass
echo "unit_sdram: running the cases"
run cases
grep -q "^[0-9]* passed, 0 failed$" "$build/cases.log" || { echo "FAIL unit_sdram: cases"; exit 1; }
if grep -q "^ERROR" "$build/cases.log"; then echo "FAIL unit_sdram: RTL assertion"; exit 1; fi

# Run the cases again with the sample count started 6,500 samples before its wrap at 2^48, which the PPS
# trigger case then crosses
echo "unit_sdram: running the cases across the wrap of the sample count"
vvp -n "$build/cases.vvp" +count_start=$(( (1 << 48) - 6500 )) | tee "$build/wrap.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/wrap.log" || { echo "FAIL unit_sdram: cases across the wrap"; exit 1; }
if grep -q "^ERROR" "$build/wrap.log"; then echo "FAIL unit_sdram: RTL assertion across the wrap"; exit 1; fi

# Run again with read data one clock late, which must fail
echo "unit_sdram: running against a stub with a wrong read latency"
run negative -DSTUB_LATE_READ > /dev/null
if grep -q "^[0-9]* passed, 0 failed$" "$build/negative.log"; then
    echo "FAIL unit_sdram: the late read data went unnoticed"
    exit 1
fi
grep -m3 "^FAIL" "$build/negative.log" | sed 's/^/unit_sdram: seen as expected: /'
# Run again with a request whose address changes before its answer, which the target's check must flag
echo "unit_sdram: running with a request that changes before its answer"
run changed -DBUS_CHANGE_EARLY > /dev/null
if ! grep -q "capture_control: bus request changed before it was answered" "$build/changed.log"; then
    echo "FAIL unit_sdram: the changed request went unnoticed"
    exit 1
fi
echo "unit_sdram: seen as expected: $(grep -m1 "bus request changed" "$build/changed.log")"
echo "unit_sdram: passed"
