$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/clock_gate.sv
rtl/synchronizer.sv
rtl/sample_fifo.sv
rtl/pilot_demodulator.sv
rtl/equalizer.sv
rtl/viterbi.sv
rtl/block_framer.sv
rtl/block_writer.sv
rtl/read_channel.sv
tests/units/read_channel_tb.sv
