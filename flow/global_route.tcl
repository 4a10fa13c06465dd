# Global routing, with setup repair at the slow corner
set corners SS
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]

read_db $out/4_cts.odb
set ::clock_tree_built 1
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
source [file join [file dirname [info script]] route_adjust.tcl]
global_route -congestion_iterations 100 -congestion_report_file $out/5_1_congestion.rpt -verbose

# Repair on global-route parasitics
# The constraints come after the parasitics (flow/common.tcl, read_constraints).
estimate_parasitics -global_routing
read_constraints $::env(SDC_FILE)

# Clock leaves
# Leaf drivers are sized on placement parasitics in the tree stage, which
# read 52 ps at TT on the leaf that routed to 69.6 ps in run layout-3, while
# global route read 66.8 ps. The step may route the design again and moves
# the clock arrival, so the constraints are read once more.
source [file join [file dirname [info script]] clock_slew.tcl]
estimate_parasitics -global_routing
read_constraints $::env(SDC_FILE)

repair_design -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# Hold at SS
# The tree stage repairs hold at FF. A path launched with a delay that the
# corners do not scale, such as a macro's clock-to-output, can miss hold at SS
# alone: run layout-3's first tree gave -22.6 ps at SS on the line buffer's
# read data, before its macro clocks were delayed (flow/clock_drivers.tcl).
# What is left is repaired here, with setup kept.
repair_timing -hold -hold_margin $ss_hold_margin -max_buffer_percent 2

# The resizer routes the nets that it changes, but the legalizer's moves are
# routed again only inside an incremental session. Opened after the
# legalizer, as in run layout-3, it left 976 pins without a route.
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $out/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
set report $out/5_1_grt_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format summary >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
# Hold at FF follows in a session of its own (flow/grt_hold.tcl), which
# writes 5_1_grt.odb and the guides.
write_db $out/5_1_1_grt_setup.odb
