#!/usr/bin/env bash
# Snapshot and read-out port unit testbenches under Icarus, and their runs against faulty copies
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

# Compile the read-out port testbench against one copy of the port, run it, and keep the log
port=$root/rtl/sdram/readout_port.sv
run_port() {
    local name=$1
    local source=$2
    iverilog -g2012 -o "$build/$name.vvp" -s readout_port_tb "$root/rtl/common/sync_bit.sv" \
        "$root/rtl/common/reset_sync.sv" "$source" "$here/readout_port_tb.sv"
    vvp -n "$build/$name.vvp" | tee "$build/$name.log"
}

# Copy the port with one edit, which must change it
edit_port() {
    local name=$1
    local script=$2
    sed "$script" "$port" > "$build/$name.sv"
    if cmp -s "$port" "$build/$name.sv"; then
        echo "FAIL unit_sdram: the edit for $name no longer matches the port"
        exit 1
    fi
}

# Sweep an sdram reset alone across the start of a fetch
echo "unit_sdram: running the sdram reset across a read-out fetch"
run_port port_reset "$port"
if ! grep -q "^[0-9]* passed, 0 failed$" "$build/port_reset.log"; then
    echo "FAIL unit_sdram: sdram reset across a fetch"
    exit 1
fi
if grep -q "^ERROR" "$build/port_reset.log"; then
    echo "FAIL unit_sdram: RTL assertion in the read-out port"
    exit 1
fi

# Run again with a port that raises its request without the idle flag, which its raise check must flag
echo "unit_sdram: running against a port that ignores the idle flag"
edit_port port_idle 's/waiting) \&\& idle_sys \&\& !acknowledge_sys)/waiting) \&\& !acknowledge_sys)/'
run_port port_idle "$build/port_idle.sv" > /dev/null
if ! grep -q "^[0-9]* passed, [0-9]* failed$" "$build/port_idle.log" ||
   ! grep -q "^ERROR.*readout_port: request raised while the sdram side is not idle" "$build/port_idle.log"; then
    echo "FAIL unit_sdram: the raise without the idle flag went unnoticed"
    exit 1
fi
echo "unit_sdram: seen as expected: $(grep -m1 "^ERROR.*request raised" "$build/port_idle.log")"

# Run again with a port that takes a fetch during the sdram reset, which must fail
echo "unit_sdram: running against a port that ignores the sdram reset before its request"
edit_port port_blind "s/waiting) \&\& sdram_in_reset)/waiting) \&\& 1'b0)/"
run_port port_blind "$build/port_blind.sv" > /dev/null
if ! grep -q "^[0-9]* passed, [1-9][0-9]* failed$" "$build/port_blind.log"; then
    echo "FAIL unit_sdram: the fetch during the sdram reset went unnoticed"
    exit 1
fi
echo "unit_sdram: seen as expected: $(grep -m1 "^FAIL" "$build/port_blind.log")"
echo "unit_sdram: passed"
