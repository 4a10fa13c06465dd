# Hold repair of the shift mode's paths
set corners {SS FF}
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]

read_db $::env(SHIFT_IN)
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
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
write_db $::env(SHIFT_OUT)
