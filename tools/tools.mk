# synthesis, place and route, equivalence
SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
export SYNTH EQUIV

# stage scripts
SYNTH_SCRIPT := tools/synth.tcl
EQUIV_SCRIPT := tools/equiv.sh
BENCH_RUNNER := tools/run_bench.sh
MODEL_COMPARE := tools/compare_models.sh
