#!/usr/bin/env bash
set -uo pipefail

[ $# -ge 5 ] || { echo "usage: $0 WORK delayed|zero CORNER CORE_PERIOD_NS NETLIST [SDF]"; exit 2; }
: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${SCAN_DELAY_MODELS:?SCAN_DELAY_MODELS (the standard-cell models) is not set}"
: "${SCAN_DELAY_STITCH_LOG:?SCAN_DELAY_STITCH_LOG (the placement log with the stitch lines) is not set}"
root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
kind=$2
corner=$3
period=$4
netlist=$5
sdf=${6:-}
read -r -a extra <<< "${SCAN_DELAY_PLUSARGS:-}"
timeout_s=${SCAN_DELAY_TIMEOUT:-1800}

fail() {
    echo "FAIL: scan delay simulation ($kind, $work): $*"
    exit 1
}

case "$kind" in
    delayed) [ -f "$netlist" ] && [ -f "$sdf" ] || fail "needs a netlist and an SDF file" ;;
    zero) [ -f "$netlist" ] || fail "needs a netlist" ;;
    *) echo "scan delay simulation: unknown kind '$kind'"; exit 2 ;;
esac
[ -f "$SCAN_DELAY_MODELS" ] || fail "no standard-cell models at $SCAN_DELAY_MODELS"
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "core period '$period' is not a number of ns"
command -v poppy > /dev/null || fail "the simulator is not on PATH"

# The bench drives and strobes fixed pads, so the chains must run between them
# in this order. The longest chain sets the number of shift cycles.
[ -f "$SCAN_DELAY_STITCH_LOG" ] || fail "no placement log at $SCAN_DELAY_STITCH_LOG"
stitch=$(grep -E '^stitch: chain [0-9]+ from ' "$SCAN_DELAY_STITCH_LOG" | sed -E 's/^stitch: chain ([0-9]+) from (\S+) to (\S+), ([0-9]+) flops, .*/\1 \2 \3 \4/')
expected=$'0 afe_a_sample_1 fmt_data_3\n1 afe_a_sample_0 fmt_data_2\n2 afe_b_sample_1 fmt_data_1\n3 afe_b_sample_0 fmt_data_0'
[ "$(cut -d' ' -f1-3 <<< "$stitch")" = "$expected" ] \
    || fail "the stitch lines of $SCAN_DELAY_STITCH_LOG do not give the bench's four chains: $stitch"
shift_cycles=$(cut -d' ' -f4 <<< "$stitch" | sort -n | tail -1)

mkdir -p "$work"
rm -f "$work"/{files.f,sim.log,bits.txt,violations.tsv,summary.txt}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
macros=RM_IHPSG13_1P_256x32_c2_bm_bist,RM_IHPSG13_1P_256x16_c2_bm_bist

{
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$SCAN_DELAY_MODELS"
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    for macro in sram_fault_model ${macros//,/ }; do
        echo "$root/tb/macros/$macro.sv"
    done
    echo "$netlist"
    echo "$root/tests/scan_delay/scan_delay_tb.sv"
} > "$work/files.f"

# checks report and leave the notifiers at rest, so that a violation shows as
# the value that the flop takes rather than as X
options=()
case "$kind" in
    delayed)
        options=(-sdf "typ:scan_delay_tb.dut=$sdf" -sdf_macro "$macros" --violations warn -tchk_report "$work/violations.tsv") ;;
    zero)
        options=(-nospecify) ;;
esac

start=$(date +%s)
timeout "$timeout_s" poppy sim --threads 1 --timescale 1ns/1ps -f "$work/files.f" --top scan_delay_tb "${options[@]}" \
    +bits="$work/bits.txt" +core_period_ns="$period" +shift_cycles="$shift_cycles" "${extra[@]}" \
    > "$work/sim.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

[ $code -ne 124 ] || fail "the simulation ran out of its $timeout_s s (see $work/sim.log)"
[ $code -eq 0 ] || fail "the simulator ended with $code (see $work/sim.log)"
grep -q "^scan delay: done at " "$work/sim.log" || fail "the bench did not finish (see $work/sim.log)"
timeline=$(grep -m1 "^scan delay: last shift edge at " "$work/sim.log") || fail "the bench printed no capture timeline"
pattern='last shift edge at ([0-9.]+) ns, scan_en low at ([0-9.]+) ns, capture edge at ([0-9.]+) ns'
[[ $timeline =~ $pattern ]] || fail "unparsed capture timeline: $timeline"
capture=${BASH_REMATCH[3]}
bits=$(wc -l < "$work/bits.txt" 2> /dev/null || echo 0)
[ "$bits" -eq $((4 * 2 * shift_cycles)) ] || fail "$bits strobed bits, expected $((4 * 2 * shift_cycles))"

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

# The report's rows must agree with the simulator's own count, in ps.
violations=0
groups=""
if [ "$kind" = delayed ]; then
    tally=$(grep -m1 "^\[tchk\] timing checks" "$work/sim.log") || fail "the simulator printed no timing check line"
    pattern='unit 1ps\): ([0-9]+) violation'
    [[ $tally =~ $pattern ]] || fail "unparsed timing check line: $tally"
    violations=$(( $(wc -l < "$work/violations.tsv") - 1 ))
    [ "$violations" -eq "${BASH_REMATCH[1]}" ] || fail "$violations rows in violations.tsv against the simulator's ${BASH_REMATCH[1]}"
    head -1 "$work/violations.tsv" | grep -q $'^t\tinstance\tcell\tcheck\t' || fail "violations.tsv has an unknown header"
    groups=$(awk -F'\t' -v capture="$capture" '
        NR > 1 {
            key = $4 " " $3
            at = $1 / 1000 - capture
            if (!(key in count) || at < low[key]) low[key] = at
            if (!(key in count) || at > high[key]) high[key] = at
            count[key]++
        }
        END {
            for (key in count) printf "violations: %s, %d from %.3f to %.3f ns after the capture edge\n", key, count[key], low[key], high[key]
        }' "$work/violations.tsv" | sort)
fi

{
    echo "kind: $kind"
    echo "corner: $corner"
    echo "core period: $period ns"
    echo "plusargs: ${SCAN_DELAY_PLUSARGS:-none}"
    echo "timeline: ${timeline#scan delay: }"
    echo "annotation: $annotation"
    echo "timing check violations: $violations"
    [ -z "$groups" ] || echo "$groups"
    echo "strobed bits: $bits"
    echo "simulated in: $seconds s"
} > "$work/summary.txt"
cat "$work/summary.txt"
