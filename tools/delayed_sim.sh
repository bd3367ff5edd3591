#!/usr/bin/env bash
# One run of the locked bench on the routed netlist, with the SDF of one corner
# (delayed) or without delays (zero), beside the output and reset monitor.
set -uo pipefail

[ $# -ge 3 ] || { echo "usage: $0 WORK delayed|zero NETLIST [SDF]  (bench plusargs in DELAYED_PLUSARGS)"; exit 2; }
: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${DELAYED_PLUSARGS:?DELAYED_PLUSARGS is not set}"
: "${DELAYED_MODELS:?DELAYED_MODELS (the standard-cell models) is not set}"
: "${RESET_BOUND_NS:?RESET_BOUND_NS is not set}"
root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
kind=$2
netlist=$3
sdf=${4:-}
read -r -a plusargs <<< "$DELAYED_PLUSARGS"

fail() {
    echo "FAIL: delayed simulation ($kind, $work): $*"
    exit 1
}

case "$kind" in
    delayed) [ -f "$netlist" ] && [ -f "$sdf" ] || fail "needs a netlist and an SDF file" ;;
    zero) [ -f "$netlist" ] || fail "needs a netlist" ;;
    *) echo "delayed simulation: unknown kind '$kind'"; exit 2 ;;
esac
[ -f "$DELAYED_MODELS" ] || fail "no standard-cell models at $DELAYED_MODELS"

mkdir -p "$work"
rm -f "$work"/{files.f,sim.log,trace.txt,violations.tsv,summary.txt}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
macros=RM_IHPSG13_1P_256x32_c2_bm_bist,RM_IHPSG13_1P_256x16_c2_bm_bist

{
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$DELAYED_MODELS"
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    for macro in sram_fault_model ${macros//,/ }; do
        echo "$root/tb/macros/$macro.sv"
    done
    echo "$netlist"
    echo "$root/tb/weaverbird_tb.sv"
    echo "$root/tb/delay_monitor.sv"
} > "$work/files.f"

options=()
case "$kind" in
    delayed)
        # checks report and leave the notifiers at rest, so a violation does
        # not turn a register to X; the run is judged on its outputs
        options=(-sdf "typ:weaverbird_tb.dut=$sdf" -sdf_macro "$macros" --violations warn -tchk_report "$work/violations.tsv") ;;
    zero)
        options=(-nospecify) ;;
esac

start=$(date +%s)
poppy sim --threads 1 --timescale 1ns/1ps -I"$root/tb" -f "$work/files.f" \
    --top weaverbird_tb --top delay_monitor "${options[@]}" "${plusargs[@]}" \
    +reset_bound_ns="$RESET_BOUND_NS" +delay_trace="$work/trace.txt" \
    > "$work/sim.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

[ $code -eq 0 ] || fail "the simulator ended with $code (see $work/sim.log)"
grep -qE "^BENCH (PASS|FAIL)" "$work/sim.log" || fail "the bench did not finish (see $work/sim.log)"
grep -q "^delay monitor: resets" "$work/sim.log" || fail "the monitor printed no reset line (see $work/sim.log)"
[ -s "$work/trace.txt" ] || fail "no output trace"

# Every cell, delay and check of the SDF must have found its place. The
# macros are timed at their pins. A wire that ends on an output port has no
# cell input to take its delay, so it is the one kind of entry left unapplied.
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
    [ -f "$work/violations.tsv" ] || fail "no violation report"
fi

violations=0
if [ -f "$work/violations.tsv" ]; then
    violations=$(( $(wc -l < "$work/violations.tsv") - 1 ))
fi

{
    echo "kind: $kind"
    echo "plusargs: $DELAYED_PLUSARGS"
    echo "annotation: $annotation"
    echo "timing check violations: $violations"
    echo "bench errors: $(grep -c '^ERROR ' "$work/sim.log")"
    grep -m1 -E "^BENCH (PASS|FAIL)" "$work/sim.log" | sed 's/^/bench: /'
    grep "^delay monitor: resets" "$work/sim.log" | sed 's/^delay monitor: /reset: /'
    echo "simulated in: $seconds s"
} > "$work/summary.txt"
cat "$work/summary.txt"
