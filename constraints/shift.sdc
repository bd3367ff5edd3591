set test_period 40.0
set scan_enable 1
source constraints/test.sdc
