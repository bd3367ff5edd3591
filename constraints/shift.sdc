set test_period 40.0
set scan_enable 1
source constraints/test.sdc

# In shift the capture register of fmt_ready, its only load, takes its scan
# data, so the pin reaches nothing. Its hold check against the late byte bus
# clock would otherwise pad the functional input path.
set_false_path -from [get_ports fmt_ready]
