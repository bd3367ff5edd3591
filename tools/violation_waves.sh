#!/usr/bin/env bash
# The glitch estimate's delayed run of the workload window again, with the
# given standard-cell models and a module that dumps chosen cell instances.
set -uo pipefail

[ $# -eq 6 ] || { echo "usage: $0 WORK CELL_MODELS NETLIST SDF DUMP_MODULE START_NS:LENGTH_NS"; exit 2; }
: "${PDK_ROOT:?PDK_ROOT is not set}"
root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
models=$2
netlist=$3
sdf=$4
dump=$5
start_ns=${6%%:*}
length_ns=${6##*:}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
macros=RM_IHPSG13_1P_256x32_c2_bm_bist,RM_IHPSG13_1P_256x16_c2_bm_bist

fail() {
    echo "FAIL: violation waves ($work): $*"
    exit 1
}

for file in "$models" "$netlist" "$sdf" "$dump"; do
    [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$work"
rm -f "$work"/{sim.log,violations.tsv,violations.vcd}
{
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$models"
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    for macro in sram_fault_model ${macros//,/ }; do
        echo "$root/tb/macros/$macro.sv"
    done
    echo "$netlist"
    echo "$root/tb/weaverbird_tb.sv"
    echo "$root/tb/glitch_window.sv"
    echo "$dump"
} > "$work/files.f"

cd "$work" || fail "no folder"
poppy sim --threads 1 --timescale 1ns/1ps -I"$root/tb" -f files.f \
    --top weaverbird_tb --top glitch_window --top violation_dump \
    -sdf "typ:weaverbird_tb.dut=$sdf" -sdf_macro "$macros" --violations warn -tchk_report violations.tsv \
    +test=workload +seed=1 +period_ns=6.061 +glitch_start_ns="$start_ns" +glitch_length_ns="$length_ns" \
    > sim.log 2>&1 || fail "the simulator failed (see $work/sim.log)"
grep -q "^glitch window: closed" sim.log || fail "the run ended before the window closed"
[ -s violations.vcd ] || fail "no waveform dump"
echo "violation waves: $(( $(wc -l < violations.tsv) - 1 )) violations, dump $(du -h violations.vcd | cut -f1)"
