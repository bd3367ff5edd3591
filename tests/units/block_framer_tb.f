rtl/block_framer.sv
tests/units/block_framer_tb.sv
