# Hold repair at the fast corner, one mode a session
# With both corners loaded, the divided clock took the slow corner's latency
# up to its divider at the fast one too. That gave clk_core to clk_cfg paths
# hold misses that the fast corner alone does not have, and their 6,800
# buffers cost 100 ps of setup. So hold is repaired with the fast corner
# alone, once for each mode's constraints.
set corners FF
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]

read_db $::env(HOLD_IN)
set ::clock_tree_built 1
read_constraints $::env(HOLD_SDC)
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(HOLD_OUT)
