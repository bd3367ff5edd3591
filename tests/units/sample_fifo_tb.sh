#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
top=sample_fifo_tb
build=${BUILD_DIR:-$root/build/units}/$top/negative

tools/run_bench.sh both "tests/units/$top"

# an afe_clk faster than core_clk must trip the overflow assertion
rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing -j 1 -Wno-fatal --timescale 1ns/1ps -f "tests/units/$top.f" \
    --top-module "$top" -Mdir "$build" -o "$top" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; exit 1; }
if "$build/$top" +seed=7 +overflow +afe_period_ps=5000 +samples=2000 > "$build/overflow.log" 2>&1 \
    || ! grep -q "fifo_never_overflows" "$build/overflow.log"; then
    echo "FAIL verilator $top +overflow: the assertion did not fail (see $build/overflow.log)"
    exit 1
fi
echo "PASS verilator $top +overflow: the overflow assertion failed as it must"
