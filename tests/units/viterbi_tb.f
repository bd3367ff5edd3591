rtl/viterbi.sv
tests/units/viterbi_tb.sv
