rtl/synchronizer.sv
rtl/sample_fifo.sv
rtl/pilot_demodulator.sv
rtl/servo_link.sv
tests/units/servo_link_tb.sv
