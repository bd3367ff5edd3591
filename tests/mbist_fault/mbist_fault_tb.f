$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/clock_gate.sv
rtl/sram_256x32.sv
rtl/mbist_controller.sv
tb/macros/sram_fault_model.sv
tb/macros/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
tests/mbist_fault/mbist_fault_tb.sv
