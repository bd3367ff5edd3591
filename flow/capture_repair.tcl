# Setup once more with the capture constraints on the extracted wiring.
# Capture times every flop at the core period, the former afe_clk domain
# too, which the functional repair times at the 12.5 ns afe_clk period and
# whose hold padding can leave it short at the core period.
source [file join [file dirname [info script]] settings.tcl]
set repair_from test_repair
set repair_stage capture_repair
set repair_sdc constraints/capture.sdc
set repair_setup 1
source [file join [file dirname [info script]] repair.tcl]
