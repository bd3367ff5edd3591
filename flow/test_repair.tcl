# Hold once more with the shift constraints on the extracted wiring, since the
# functional repair before it does not see the test clock paths and the chain
# hops across the former domains.
source [file join [file dirname [info script]] settings.tcl]
set repair_from repair
set repair_stage test_repair
set repair_sdc $test_sdc
set repair_setup 0
set test_period $::env(CORE_PERIOD)
source [file join [file dirname [info script]] repair.tcl]
