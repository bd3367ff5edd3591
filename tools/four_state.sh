#!/usr/bin/env bash
set -uo pipefail

[ $# -ge 3 ] || { echo "usage: $0 WORK rtl|netlist FILE..."; exit 2; }
: "${PDK_ROOT:?PDK_ROOT is not set}"
root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
kind=$2
shift 2

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
options=()
case "$kind" in
    rtl) ;;
    netlist) options=(-nospecify) ;;
    *) echo "four state: unknown kind '$kind'"; exit 2 ;;
esac

mkdir -p "$work"
{
    echo "+define+FUNCTIONAL"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    printf '%s\n' "$@"
    echo "$root/tests/four_state/four_state_tb.sv"
} > "$work/files.f"

start=$(date +%s)
poppy sim --threads 1 --timescale 1ns/1ps "${options[@]}" -f "$work/files.f" \
    --top four_state_tb --seed 1 > "$work/sim.log" 2>&1
code=$?
grep "^four state:" "$work/sim.log"
echo "four state: $kind simulated in $(( $(date +%s) - start )) s"
if [ $code -ne 0 ] || ! grep -q "^four state: passed" "$work/sim.log"; then
    echo "FAIL: four state on the $kind (see $work/sim.log)"
    exit 1
fi
