rtl/synchronizer.sv
rtl/register_file.sv
tests/units/register_file_tb.sv
