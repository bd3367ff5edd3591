rtl/equalizer.sv
tests/units/equalizer_tb.sv
