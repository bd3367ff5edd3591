#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
: "${PDK_ROOT:?PDK_ROOT is not set}"

simulators=(verilator poppy)
case "${1:-}" in
    verilator|poppy) simulators=("$1"); shift ;;
    both) shift ;;
esac
[ $# -gt 0 ] || { echo "usage: $0 [verilator|poppy|both] tests/units/NAME_tb ..."; exit 2; }

build_root=${BUILD_DIR:-$root/build/units}
status=0

passed() {
    [ "$1" -eq 0 ] && [ "$(grep -v '^- ' "$2" | grep -v '^\s*$' | tail -1)" = "BENCH PASS" ]
}

for bench in "$@"; do
    top=$(basename "$bench")
    rm -rf "$build_root/$top"/model-*
    # NAME.f lists the files from the project root, and each line of NAME.runs
    # is one run of -f LIST, -GNAME=VALUE and +plusargs
    runs=("")
    if [ -f "$bench.runs" ]; then
        mapfile -t runs < "$bench.runs"
    fi
    number=0
    for run in "${runs[@]}"; do
        number=$((number + 1))
        list=$bench.f
        parameters=()
        plusargs=()
        read -r -a words <<< "$run"
        index=0
        while [ $index -lt ${#words[@]} ]; do
            word=${words[$index]}
            case "$word" in
                -f) index=$((index + 1)); list=${words[$index]} ;;
                -G*) parameters+=("$word") ;;
                +*) plusargs+=("$word") ;;
                *) echo "$bench.runs: unknown word '$word'"; exit 2 ;;
            esac
            index=$((index + 1))
        done
        build=$build_root/$top/$number
        model=$build_root/$top/model-$(echo "$list ${parameters[*]}" | md5sum | cut -c1-8)
        mkdir -p "$build"
        label="$top ${run:-(default)}"

        for simulator in "${simulators[@]}"; do
            log=$build/$simulator.log
            if [ "$simulator" = verilator ]; then
                if [ ! -f "$model/built" ]; then
                    rm -rf "$model"
                    mkdir -p "$model"
                    if ! verilator --binary --timing -j 1 -Wno-fatal --timescale 1ns/1ps \
                            -f "$list" "${parameters[@]}" --top-module "$top" \
                            -Mdir "$model" -o "$top" > "$model/build.log" 2>&1; then
                        echo "FAIL verilator $label: build (see $model/build.log)"
                        status=1
                        continue
                    fi
                    touch "$model/built"
                fi
                "$model/$top" "${plusargs[@]}" > "$log" 2>&1
                code=$?
            else
                poppy sim --threads 1 --timescale 1ns/1ps -f "$list" "${parameters[@]}" \
                    --top "$top" --seed "$number" "${plusargs[@]}" > "$log" 2>&1
                code=$?
            fi
            if passed $code "$log"; then
                echo "PASS $simulator $label"
            else
                echo "FAIL $simulator $label (see $log)"
                grep -E "ERROR|FAIL|rror" "$log" | head -5
                status=1
            fi
        done
    done
done
exit $status
