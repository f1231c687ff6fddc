#!/usr/bin/env bash
# Network unit tests: every test must pass, and must fail on its bad input
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/net}/unit
mkdir -p "$build"
only=${1:-}

command -v verilator >/dev/null || { echo "verilator not found"; exit 1; }

# Short PHY timing for simulation, with the image's own MDIO table
phy_reset=400
phy_settle=200

rtl_files=("$root/rtl/common/reset_sync.sv" "$root/rtl/common/sync_bit.sv" "$root/rtl/common/register_slice.sv")
while read -r line; do
    [ -n "$line" ] && rtl_files+=("$root/$line")
done < "$root/flow/rtl_net.f"
cflags="-O2 -std=c++17 -DPHY_RESET_CYCLES=$phy_reset"

# Build the unit with the testbench's model of the record readers
echo "building net_subsystem model"
verilator --cc --exe --build -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module net_subsystem --prefix Vnet_subsystem -Mdir "$build/net" -o net_tb \
    -GPHY_RESET_CYCLES=$phy_reset -GPHY_SETTLE_CYCLES=$phy_settle \
    -CFLAGS "$cflags" -CFLAGS "-I$here" \
    "${rtl_files[@]}" "$here/net_tb.cpp" >"$build/net_build.log" 2>&1 \
    || { tail -30 "$build/net_build.log"; echo "build of net_tb failed"; exit 1; }

# Build it again behind the estimators' own record readers, which the wrapper puts in front of the unit
echo "building net_subsystem model with the record readers"
verilator --cc --exe --build -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module net_unit --prefix Vnet_subsystem -Mdir "$build/net_reader" -o net_tb \
    -GPHY_RESET_CYCLES=$phy_reset -GPHY_SETTLE_CYCLES=$phy_settle \
    -CFLAGS "$cflags -DRECORD_READER_RTL" -CFLAGS "-I$here" \
    "${rtl_files[@]}" "$root/rtl/est/record_reader.sv" "$here/net_unit.sv" "$here/net_tb.cpp" \
    >"$build/net_reader_build.log" 2>&1 \
    || { tail -30 "$build/net_reader_build.log"; echo "build of net_tb with the record readers failed"; exit 1; }

echo "building bus_bridge model"
verilator --cc --exe --build -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module bus_bridge -Mdir "$build/bridge" -o bridge_tb \
    -CFLAGS "-O2 -std=c++17" \
    "$root/rtl/common/reset_sync.sv" "$root/rtl/net/net_pkg.sv" "$root/rtl/net/bus_bridge.sv" \
    "$here/bridge_tb.cpp" >"$build/bridge_build.log" 2>&1 \
    || { tail -30 "$build/bridge_build.log"; echo "build of bridge_tb failed"; exit 1; }

passed=0
failed=0
failures=()

# Run one test on good input (must pass) and on its bad input (must fail)
run() {
    local label=$1
    shift
    if [ -n "$only" ] && [[ "$label" != *"$only"* ]]; then
        return
    fi
    local log="$build/$label"
    echo "running $label"
    if timeout 600 "$@" >"$log.log" 2>&1; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$label")
        sed 's/^/    /' "$log.log" | grep -E "FAIL|stopped|error" | head -10 || true
    fi
    echo "  $(tail -1 "$log.log")"
    set +e
    timeout 600 "$@" --bad >"$log.bad.log" 2>&1
    local code=$?
    set -e
    if [ $code -eq 1 ]; then
        passed=$((passed + 1))
        echo "  bad input caught: $(grep -m1 -E "FAIL at|%Error" "$log.bad.log" | sed -E 's/.*(FAIL at [0-9.]+ us: |Assertion failed in [^:]*: )//' | cut -c1-90)"
    else
        failed=$((failed + 1))
        failures+=("$label (bad input not caught, exit $code)")
        echo "  bad input NOT caught (exit $code)"
    fi
}

net_tests=$("$build/net/net_tb" list) || { echo "net_tb cannot list its tests"; exit 1; }
bridge_tests=$("$build/bridge/bridge_tb" list) || { echo "bridge_tb cannot list its tests"; exit 1; }

for test in $net_tests; do
    run "$test" "$build/net/net_tb" "$test"
done

# Run the record tests again through the estimators' readers
reader_tests=$("$build/net_reader/net_tb" list) || { echo "net_tb with the record readers cannot list its tests"; exit 1; }
for test in $reader_tests; do
    run "${test}_reader" "$build/net_reader/net_tb" "$test"
done
for half in 6110 5000 25000; do
    for test in $bridge_tests; do
        run "${test}_${half}ps" "$build/bridge/bridge_tb" "$test" --target-half-ps "$half"
    done
done

echo "$passed passed, $failed failed"
if [ $((passed + failed)) -eq 0 ]; then
    echo "no test ran"
    exit 1
fi
for item in "${failures[@]}"; do
    echo "  failed: $item"
done
[ "$failed" -eq 0 ]
