#!/usr/bin/env bash
set -uo pipefail

[ $# -ge 4 ] || { echo "usage: $0 WORK delayed|zero|rtl START_NS LENGTH_NS [NETLIST [SDF]]"; exit 2; }
: "${PDK_ROOT:?PDK_ROOT is not set}"
root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
kind=$2
start_ns=$3
length_ns=$4
netlist=${5:-}
sdf=${6:-}
read -r -a plusargs <<< "${GLITCH_PLUSARGS:-+test=workload +seed=1 +period_ns=6.061}"

fail() {
    echo "FAIL: glitch simulation ($kind): $*"
    exit 1
}

case "$kind" in
    delayed) [ -f "$netlist" ] && [ -f "$sdf" ] || fail "needs a netlist and an SDF file" ;;
    zero) [ -f "$netlist" ] || fail "needs a netlist" ;;
    rtl) ;;
    *) echo "glitch simulation: unknown kind '$kind'"; exit 2 ;;
esac

mkdir -p "$work"
rm -f "$work"/{sim.log,activity.saif,trace.txt,violations.tsv,summary.txt}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
macros=RM_IHPSG13_1P_256x32_c2_bm_bist,RM_IHPSG13_1P_256x16_c2_bm_bist

{
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    for macro in sram_fault_model ${macros//,/ }; do
        echo "$root/tb/macros/$macro.sv"
    done
    if [ "$kind" = rtl ]; then
        python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$root"
    else
        echo "$netlist"
    fi
    echo "$root/tb/weaverbird_tb.sv"
    echo "$root/tb/glitch_window.sv"
} > "$work/files.f"

# activity from the window's start, in ticks of the 1 ps precision
options=()
start_ticks=$(awk -v ns="$start_ns" 'BEGIN { printf "%d", ns * 1000 }')
activity=(--activity "$work/activity.saif" --activity-scope weaverbird_tb.dut --activity-from "$start_ticks")
case "$kind" in
    delayed)
        options=(-sdf "typ:weaverbird_tb.dut=$sdf" -sdf_macro "$macros"
                 --violations warn -tchk_report "$work/violations.tsv" "${activity[@]}") ;;
    zero)
        options=(-nospecify "${activity[@]}") ;;
esac

# one thread: four made the run without delays slower
start=$(date +%s)
poppy sim --threads 1 --timescale 1ns/1ps -I"$root/tb" -f "$work/files.f" \
    --top weaverbird_tb --top glitch_window "${options[@]}" "${plusargs[@]}" \
    +glitch_start_ns="$start_ns" +glitch_length_ns="$length_ns" +glitch_trace="$work/trace.txt" \
    > "$work/sim.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

[ $code -eq 0 ] || fail "the simulator ended with $code (see $work/sim.log)"
grep -q "^glitch window: closed" "$work/sim.log" || fail "the run ended before the window closed (see $work/sim.log)"
if [ "$kind" != rtl ] && [ ! -s "$work/activity.saif" ]; then
    fail "no activity file"
fi

# Every cell, delay and check of the SDF must have found its place in the
# netlist. The macros are timed at their pins. A wire that ends on an output
# port has no cell input to take its delay, which is zero in any case, so it
# is the one kind of entry left unapplied.
annotation=none
if [ "$kind" = delayed ]; then
    to_ports=$(grep -cE '^\s*\(INTERCONNECT \S+ [^ /]+ ' "$sdf")
    report=$(grep -m1 "^\[sdf\] " "$work/sim.log") || fail "the simulator printed no SDF annotation report"
    pattern='cells ([0-9]+)/([0-9]+) matched.*IOPATH ([0-9]+) \(([0-9]+) applied\); INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\); TIMINGCHECK ([0-9]+) \(([0-9]+) applied\).*parse errors ([0-9]+)'
    [[ $report =~ $pattern ]] || fail "unparsed SDF annotation report: $report"
    read -r cells cells_all arcs_all arcs wires_all wires unresolved checks_all checks errors <<< "${BASH_REMATCH[*]:1}"
    if [ "$cells" -ne "$cells_all" ] || [ "$arcs" -ne "$arcs_all" ] || [ "$wires" -ne $((wires_all - to_ports)) ] \
            || [ "$unresolved" -ne 0 ] || [ "$checks" -ne "$checks_all" ] || [ "$errors" -ne 0 ] || [ "$arcs" -eq 0 ]; then
        fail "the SDF was not fully annotated: $report"
    fi
    annotation="cells $cells of $cells_all, cell arcs $arcs of $arcs_all, wire delays $wires of $wires_all ($to_ports to output ports), timing checks $checks of $checks_all"
fi

violations=0
if [ -f "$work/violations.tsv" ]; then
    violations=$(( $(wc -l < "$work/violations.tsv") - 1 ))
fi

{
    echo "kind: $kind"
    echo "annotation: $annotation"
    echo "timing check violations: $violations"
    echo "simulated in: $seconds s"
} > "$work/summary.txt"
cat "$work/summary.txt"
grep "^glitch window:" "$work/sim.log"
