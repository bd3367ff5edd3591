rtl/synchronizer.sv
rtl/sample_fifo.sv
tests/units/sample_fifo_tb.sv
