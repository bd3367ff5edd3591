#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
top=pilot_demodulator_tb
build=${BUILD_DIR:-$root/build/units}/$top/negative

tools/run_bench.sh both "tests/units/$top"

# vectors that cannot be read must fail the bench
rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing -j 1 -Wno-fatal --timescale 1ns/1ps -f "tests/units/$top.f" \
    --top-module "$top" -Mdir "$build" -o "$top" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; exit 1; }
if "$build/$top" +vectors="$build/missing" > "$build/missing.log" 2>&1 \
    || ! grep -q "^BENCH FAIL" "$build/missing.log"; then
    echo "FAIL verilator $top +vectors: a missing vector folder passed (see $build/missing.log)"
    exit 1
fi
echo "PASS verilator $top +vectors: a missing vector folder fails as it must"
