#!/usr/bin/env bash
set -uo pipefail

simulators=(verilator poppy)
case "${1:-}" in
    verilator|poppy) simulators=("$1"); shift ;;
    both) shift ;;
esac
[ $# -eq 1 ] || { echo "usage: $0 [verilator|poppy|both] BUILD_FOLDER"; exit 2; }
: "${PDK_ROOT:?PDK_ROOT is not set}"
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "$1"
work=$(cd "$1" && pwd)
start=$(date +%s)
status=0

# the chip bench as design.json gives it
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=("$kit/sg13g2_io/verilog/sg13g2_io.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
       "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
core=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
declare -A macros
macros[kit]="$core $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
macros[fault]="tb/macros/sram_fault_model.sv tb/macros/RM_IHPSG13_1P_256x32_c2_bm_bist.sv tb/macros/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"
macros[lockstep]="$core tb/macros/sram_fault_model.sv tests/mbist_fault/lockstep.sv"

# the kit's pads have inout pins, which Verilator lets an input port drive
# only with ASSIGNIN off
verilator_build() {
    local model=$1
    local files
    read -r -a files <<< "${macros[$model]}"
    rm -rf "$work/verilator/$model"
    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
        -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -Itb \
        --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --top-module weaverbird_tb -Mdir "$work/verilator/$model" -o bench \
        "${cells[@]}" "${files[@]}" "${rtl[@]}" tb/weaverbird_tb.sv > "$work/verilator/$model.build.log" 2>&1
}

declare -A models
for simulator in "${simulators[@]}"; do
    mkdir -p "$work/$simulator"
    if [ "$simulator" = verilator ]; then
        # both builds at once, two threads each
        models[$simulator]="kit lockstep"
        verilator_build kit &
        kit_build=$!
        verilator_build lockstep &
        lockstep_build=$!
        wait $kit_build || { echo "FAIL: verilator build with the kit's model (see $work/verilator/kit.build.log)"; exit 1; }
        wait $lockstep_build || { echo "FAIL: verilator build with the fault model (see $work/verilator/lockstep.build.log)"; exit 1; }
        echo "models: verilator builds took $(( $(date +%s) - start )) s"
    else
        # poppy compiles at each run, so the fault model also runs alone
        models[$simulator]="kit fault lockstep"
        for model in kit fault lockstep; do
            { echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; echo "+incdir+tb"
              printf '%s\n' "${cells[@]}" ${macros[$model]} "${rtl[@]}" tb/weaverbird_tb.sv; } > "$work/poppy/$model.f"
        done
    fi
done

# jobs, one a line (simulator, run, model, variant, plusargs). A bare run
# leaves out the fault plusargs, which the kit's model cannot take.
jobs=$work/jobs.txt
: > "$jobs"
for simulator in "${simulators[@]}"; do
    number=0
    for run in "${runs[@]}"; do
        number=$((number + 1))
        bare=$(printf '%s\n' $run | grep -v '^+macro_fault' | paste -s -d ' ')
        for model in ${models[$simulator]}; do
            if [ "$bare" = "$run" ]; then
                echo "$simulator $number $model plain $run" >> "$jobs"
            else
                [ "$model" = kit ] || echo "$simulator $number $model faulty $run" >> "$jobs"
                echo "$simulator $number $model bare $bare" >> "$jobs"
            fi
        done
    done
done

rm -rf "$work/logs"
mkdir -p "$work/logs"
run_job() {
    local simulator=$1 number=$2 model=$3 variant=$4
    local log=$work/logs/$simulator.$number.$model.$variant
    shift 4
    if [ "$simulator" = verilator ]; then
        "$work/verilator/$model/bench" +verilator+seed+1 "$@" "+period_ns=$period" > "$log.log" 2>&1
    else
        poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps -f "$work/poppy/$model.f" --top weaverbird_tb --seed 1 \
            "$@" "+period_ns=$period" > "$log.log" 2>&1
    fi
    echo $? > "$log.code"
}
export -f run_job
export work period

# poppy takes a second thread beside the simulation, so it runs two jobs at once
for simulator in "${simulators[@]}"; do
    parallel=4
    [ "$simulator" = poppy ] && parallel=2
    grep "^$simulator " "$jobs" | xargs -P $parallel -L 1 bash -c 'run_job "$@"' _
done

# the simulators' own lines, blank lines and the lockstep counts are left out
lines() {
    grep -v -e '^- ' -e '^LOCKSTEP' -e '^\s*$' -e 'warning:' "$work/logs/$1.log"
}

# a run passes as in the sign-off bench, with exit 0, BENCH PASS last, and
# neither BENCH FAIL nor an error of the simulator
passed() {
    [ "$(cat "$work/logs/$1.code" 2>/dev/null)" = 0 ] \
        && [ "$(lines "$1" | tail -1)" = "BENCH PASS" ] \
        && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'rror:' "$work/logs/$1.log"
}

while read -r simulator number model variant words; do
    name=$simulator.$number.$model.$variant
    case $variant in
        plain|faulty)
            passed "$name" || { echo "FAIL $simulator run $number ($variant) on the $model model (see $work/logs/$name.log)"; status=1; } ;;
        bare)
            if passed "$name"; then
                echo "FAIL $simulator run $number on the $model model passes without its fault plusargs"
                status=1
            fi
            grep -q "BIST_RESULT 0000" "$work/logs/$name.log" \
                || { echo "FAIL $simulator run $number on the $model model: BIST_RESULT is not 0 without faults"; status=1; } ;;
    esac
    if [ "$variant" != faulty ] && [ "$model" != kit ]; then
        if ! cmp -s <(lines "$simulator.$number.kit.$variant") <(lines "$name"); then
            echo "FAIL $simulator run $number ($variant): the $model model prints other lines than the kit's"
            diff <(lines "$simulator.$number.kit.$variant") <(lines "$name") | head -6
            status=1
        fi
    fi
    [ "$model" = lockstep ] && echo "$simulator run $number ($variant): $(lines "$name" | wc -l) lines, $words"
done < "$jobs"

# lockstep counts over the ten macros of every run
for simulator in "${simulators[@]}"; do
    cat "$work/logs/$simulator".*.lockstep.*.log | awk -v simulator="$simulator" '
        /^LOCKSTEP MISMATCH/ { print }
        /^LOCKSTEP .* faulty$/ { faulty++ }
        /^LOCKSTEP .* mismatches$/ { writes += $3; reads += $5; mismatches += $7; macros++ }
        END { printf "%s lockstep: %d macro runs compared, %d faulty left out, %d writes, %d reads, %d cycles with A_DOUT unlike the kit\n",
                     simulator, macros, faulty, writes, reads, mismatches
              exit (macros == 0 || reads == 0 || mismatches != 0) }' || status=1
done

echo "models: compared in $(( $(date +%s) - start )) s"
if [ $status -eq 0 ]; then
    echo "models: passed"
else
    echo "FAIL: the fault model and the kit's differ"
fi
exit $status
