#!/usr/bin/env bash
# Register slice unit testbench under Icarus
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build}/slice
passed='^slice: [0-9]+ checks passed, 0 failed$'
failed='^slice: [0-9]+ checks passed, [1-9][0-9]* failed$'
unexpected=0

for tool in iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "FAIL slice: $tool not found"; exit 1; }
done
mkdir -p "$build"

# Run the narrow slice of the network unit and the 131-bit event slice, which is cut into parts
for width in 16 131; do
    run="$build/width_$width"
    mkdir -p "$run"

    # Compile
    echo "slice: compiling, WIDTH $width"
    iverilog -g2012 -Wall -Wno-timescale -P slice_tb.WIDTH=$width -o "$run/slice_tb.vvp" -s slice_tb \
        "$root/rtl/common/register_slice.sv" "$here/slice_tb.sv"

    # Run the good case on three seeds, which must pass without an RTL assertion
    for seed in 1 2 3; do
        echo "slice: running WIDTH $width, seed $seed"
        vvp -n "$run/slice_tb.vvp" +seed=$seed | tee "$run/seed_$seed.log"
        if ! grep -Eq "$passed" "$run/seed_$seed.log" || grep -q "^ERROR" "$run/seed_$seed.log"; then
            echo "FAIL slice: WIDTH $width, seed $seed"
            unexpected=$((unexpected + 1))
        fi
    done

    # Spoil one expectation at a time on seed 1, which must add failures to the clean run
    clean=$(grep -E "$failed|$passed" "$run/seed_1.log" | sed -E 's/.* ([0-9]+) failed$/\1/' || true)
    [ -n "$clean" ] || { echo "FAIL slice: WIDTH $width, seed 1 gave no result line"; exit 1; }
    grep "^FAIL" "$run/seed_1.log" > "$run/seed_1.fail" || true
    for spoil in order occupancy latency hold drop ready transfer release; do
        echo "slice: running WIDTH $width with spoiled expectation $spoil"
        vvp -n "$run/slice_tb.vvp" +spoil=$spoil > "$run/spoil_$spoil.log"
        count=$(grep -E "$failed" "$run/spoil_$spoil.log" | sed -E 's/.* ([0-9]+) failed$/\1/' || true)
        if [ -n "$count" ] && [ "$count" -gt "$clean" ]; then
            first=$(grep "^FAIL" "$run/spoil_$spoil.log" | grep -m1 -Fxv -f "$run/seed_1.fail" || true)
            echo "slice: spoiled $spoil seen as expected, $count failed against $clean clean: $first"
        else
            echo "FAIL slice: WIDTH $width, spoiled $spoil went unnoticed"
            unexpected=$((unexpected + 1))
        fi
    done
done

if [ "$unexpected" -ne 0 ]; then
    echo "FAIL slice: $unexpected unexpected results"
    exit 1
fi
echo "slice: passed"
