set test_period 7.2727
set scan_enable 0
source constraints/test.sdc

# The tester holds every input and masks every output around the two capture
# pulses, so only paths between flops are timed at speed.
set_false_path -from $driven
set_false_path -to $strobed
