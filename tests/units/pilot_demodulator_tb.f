rtl/pilot_demodulator.sv
tests/units/pilot_demodulator_tb.sv
