# The flow's test hold repair shifts at the core period, so that its padding
# keeps the setup of capture, which runs the same paths at that period.
if {![info exists test_period]} {
    set test_period 40.0
}
set scan_enable 1
source constraints/test.sdc

# In shift the capture register of fmt_ready, its only load, takes its scan
# data, so the pin reaches nothing. Its hold check against the late byte bus
# clock would otherwise pad the functional input path.
set_false_path -from [get_ports fmt_ready]
