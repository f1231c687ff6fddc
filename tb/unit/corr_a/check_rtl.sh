#!/bin/bash
# Lint and parse the predictor side RTL with every tool of the flow
# With --bad, an unused signal is added to a copy of the harness, and the lint must fail.
set -euo pipefail

cd "$(dirname "$0")/../../.."
build=build/corr_a/check
mkdir -p "$build"
harness=tb/unit/corr_a/corr_a_harness.sv
if [ "${1:-}" = "--bad" ]; then
    sed 's/^    logic \[15:0\]                  fetched_word;/&\n    logic                         stray;/' "$harness" > "$build/corr_a_harness.sv"
    harness="$build/corr_a_harness.sv"
fi
sources="rtl/common/reset_sync.sv $(tr '\n' ' ' < flow/rtl_corr_a.f) $harness"

echo "verilator lint"
verilator --lint-only -Wall flow/lint.vlt $sources --top-module corr_a_harness

echo "icarus parse"
iverilog -g2012 -o "$build/parse.vvp" $sources 2>&1 | tee "$build/icarus.log"
if [ -s "$build/icarus.log" ]; then
    echo "FAIL icarus printed messages"
    exit 1
fi

echo "yosys read_slang"
yosys -q -l "$build/yosys.log" -p "read_slang $sources --top corr_a_harness; hierarchy -check -top corr_a_harness"
if grep -q "^Warning\|^ERROR\|[1-9][0-9]* warnings" "$build/yosys.log"; then
    echo "FAIL yosys printed warnings"
    exit 1
fi

echo "PASS check_rtl"
