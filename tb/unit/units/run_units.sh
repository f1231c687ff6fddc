#!/usr/bin/env bash
# Front-end statistics, PPS and front-end SPI unit testbenches
#
# Usage: run_units.sh [--negative] [build folder]
# With --negative every bench also runs with each spoiled expectation, each of which must fail. The
# statistics and PPS bench runs a second and a third time with its sample count started 3,000 samples
# before the wrap of 2^48 and before the carry into bit 32.

set -euo pipefail

negative=0
if [[ "${1:-}" == "--negative" ]]; then
    negative=1
    shift
fi
build="${1:-build}/units"
root="$(cd "$(dirname "$0")/../../.." && pwd)"
mkdir -p "$build"
cd "$root"

corr_sources=(rtl/common/sync_bit.sv rtl/corr/predictor_pkg.sv rtl/corr/ca_code.sv rtl/corr/corr_registers.sv
              rtl/corr/blanking.sv rtl/corr/fe_statistics.sv rtl/corr/pps_unit.sv tb/unit/units/corr_units_tb.sv)
spi_sources=(rtl/net/net_pkg.sv rtl/net/sys_registers.sv rtl/net/fe_spi_master.sv tb/unit/units/spi_tb.sv)

# Compile both benches with Icarus
echo "units: compiling corr_units_tb"
iverilog -g2012 -Wall -Wno-timescale -o "$build/corr_units_tb.vvp" -s corr_units_tb "${corr_sources[@]}" \
    > "$build/corr_units_compile.log" 2>&1 || { cat "$build/corr_units_compile.log"; exit 1; }
echo "units: compiling spi_tb"
iverilog -g2012 -Wall -Wno-timescale -o "$build/spi_tb.vvp" -s spi_tb "${spi_sources[@]}" \
    > "$build/spi_compile.log" 2>&1 || { cat "$build/spi_compile.log"; exit 1; }

# Run one bench, from a preset sample count if given, and require the expected closing line
run() {
    local bench="$1" spoil="$2" start="${3:-}" log
    log="$build/${bench}${start:+_from_$start}${spoil:+_$spoil}.log"
    echo "units: running $bench${start:+ from sample count $start}${spoil:+ with spoiled $spoil}"
    vvp -n "$build/$bench.vvp" ${spoil:++spoil=$spoil} ${start:++count_start=$start} > "$log" 2>&1 || true
    grep -E '^(units|spi):|^FAIL' "$log" | head -20 || true
    local last
    last="$(tail -n 2 "$log" | grep -E '^[0-9]+ passed, [0-9]+ failed$' || true)"
    if [[ -z "$last" ]]; then
        echo "units: $bench gave no closing line"
        return 1
    fi
    echo "units: $bench: $last"
    # Count a failed assertion of the design, which Icarus prints without stopping
    if [[ -z "$spoil" ]] && grep -q '^ERROR:' "$log"; then
        grep -m 5 '^ERROR:' "$log"
        echo "units: $bench: an assertion of the design failed"
        return 1
    fi
    if [[ -z "$spoil" ]]; then
        [[ "$last" =~ ,\ 0\ failed$ ]]
    else
        [[ ! "$last" =~ ,\ 0\ failed$ ]]
    fi
}

wrap_start=$(( (1 << 48) - 3000 ))
carry_start=$(( (1 << 32) - 3000 ))

run corr_units_tb ""
run corr_units_tb "" "$wrap_start"
run corr_units_tb "" "$carry_start"
run spi_tb ""

if (( negative )); then
    for spoil in count stamp next capture width; do
        run corr_units_tb "$spoil" || { echo "units: spoiled $spoil was not caught"; exit 1; }
    done
    run corr_units_tb wrap "$wrap_start" || { echo "units: spoiled wrap was not caught"; exit 1; }
    run corr_units_tb latch "$carry_start" || { echo "units: spoiled latch was not caught"; exit 1; }
    for spoil in word timing; do
        run spi_tb "$spoil" || { echo "units: spoiled $spoil was not caught"; exit 1; }
    done
    echo "units: every spoiled expectation failed"
fi
echo "units: passed"
