# functional ECO on a routed database
set eco_start $::env(ECO_START)
set eco_patch $::env(ECO_PATCH)
set eco_prefix $::env(ECO_PREFIX)

# netlists compared by the patch script
set eco_release_netlist $::env(ECO_BASE_NETLIST)
set eco_netlist $::env(ECO_NETLIST)

# fillers are taken out this far around each new cell, and the gaps filled again
set eco_filler_clearance 12.0
set eco_filler_prefix ECO_FILLER_

# every net takes at most this many sinks, Liberty's fan-out limit
set eco_max_fanout 8
set eco_fanout_buffer sg13g2_buf_2

# the new scan hops get hold repair with this margin
set eco_hold_margin 0.1
set eco_setup_margin 0.05
