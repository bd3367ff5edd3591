rtl/spi_port.sv
tests/units/spi_port_tb.sv
