#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
top=servo_link_tb
build=${BUILD_DIR:-$root/build/units}/$top/negative

tools/run_bench.sh both "tests/units/$top"

# results closer than a frame must trip the link assertion
rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing -j 1 -Wno-fatal --timescale 1ns/1ps -f "tests/units/$top.f" \
    --top-module "$top" -Mdir "$build" -o "$top" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; exit 1; }
if "$build/$top" +seed=7 +overlap > "$build/overlap.log" 2>&1 \
    || ! grep -q "frame_not_overwritten" "$build/overlap.log"; then
    echo "FAIL verilator $top +overlap: the assertion did not fail (see $build/overlap.log)"
    exit 1
fi
echo "PASS verilator $top +overlap: the frame assertion failed as it must"
