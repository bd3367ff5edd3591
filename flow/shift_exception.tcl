# Proof of the shift mode false path from fmt_ready: every endpoint that the
# pin reaches must be the D pin of a scan flop whose SCE is driven from the
# scan_en pin, so that with scan_en at 1 the flop takes its scan data and the
# pin reaches nothing. FLOW_PORT names the pin (fmt_ready by default).
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(FLOW_STAGE)
set port [expr {[info exists ::env(FLOW_PORT)] ? $::env(FLOW_PORT) : "fmt_ready"}]
load_stage $stage 0

set ends [get_fanout -flat -endpoints_only -from [get_ports $port]]
set failed 0
set checked 0
foreach pin $ends {
    set name [get_full_name $pin]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
        continue
    }
    # the bond pad on the pin's own net
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $bond_pad_master} {
        continue
    }
    incr checked
    if {[get_property $pin lib_pin_name] ne "D"} {
        puts "FAIL: $port reaches $name, which is not the data pin of a scan flop"
        incr failed
        continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    set enable [get_pins -quiet $instance/SCE]
    if {[llength $enable] != 1} {
        puts "FAIL: $port reaches $name, whose flop has no scan enable"
        incr failed
        continue
    }
    set sources [get_fanin -flat -startpoints_only -to $enable]
    if {[lsearch -exact [lmap source $sources { get_full_name $source }] scan_en] < 0} {
        puts "FAIL: the scan enable of $instance does not come from scan_en"
        incr failed
        continue
    }
    puts "shift exception: $port reaches $name, a scan flop enabled by scan_en"
}
if {$checked == 0} {
    puts "FAIL: $port reaches no register"
    incr failed
}
if {$failed > 0} {
    error "shift exception: $failed endpoints of $port break the proof"
}
puts "shift exception: passed, $checked endpoints of $port"
