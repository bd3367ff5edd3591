set test_period $::env(CORE_PERIOD)
set scan_enable 0
source constraints/test.sdc

# The tester holds every input and masks every output around the two capture
# pulses, so only paths between flops are timed at speed.
set_false_path -from $driven
set_false_path -to $strobed
