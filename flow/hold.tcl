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
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
# The constraints come after the parasitics (flow/common.tcl, read_constraints).
read_constraints $::env(HOLD_SDC)

# Shift mode holds scan_en at 1 at the port. OpenSTA then passes no clock edge
# through the kit's ICG, whose SE follows scan_en, and every register behind a
# clock gate goes untimed: on run layout-2's final layout this session found
# no path to u_line_buffer.stage_data[68]/SI, where sign-off timed -111 ps at
# SS. So the repair holds only the scan flops' SE pins at 1 (the same value:
# checks/scan_enable.tcl proves that each follows scan_en through buffers) and
# leaves the gates' SE free. On that layout this gave -111.23 ps at SS, as
# sign-off does.
if {[file tail $::env(HOLD_SDC)] eq "shift.sdc"} {
    unset_case_analysis [get_ports scan_en]
    set flop_se {}
    foreach pin [get_pins -hierarchical */SE] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend flop_se $pin
        }
    }
    if {[llength $flop_se] == 0} {
        error "hold: no scan flop SE pin to hold in shift mode"
    }
    set_case_analysis 1 $flop_se
    puts "hold: shift mode with [llength $flop_se] scan flop SE pins held at 1, clock gates free"

    # Delay cells
    # Nearly all shift misses sit on SI pins, whose paths are false in func,
    # so the kit's delay cells serve there. In func they cost setup at SS,
    # which this session does not see. Allowed in both sessions on run
    # layout-3's placement, an HB4xp67 took 87 ps at SS on a clk_cfg to
    # clk_core path, and setup after the stage fell to -327.5 ps, against
    # -25.7 ps with buffers alone.
    unset_dont_use [get_lib_cells $hold_cells]
}

report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(HOLD_OUT)
