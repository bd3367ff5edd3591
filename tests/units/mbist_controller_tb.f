rtl/mbist_controller.sv
tests/units/mbist_controller_tb.sv
