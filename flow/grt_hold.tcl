# Global-route timing repair after flow/global_route.tcl, one corner a session
# GRT_STEP hold: hold at FF with the SI pins timed (flow/eco_hold.sdc), from
#   GRT_IN, written to GRT_OUT. The flow runs it twice, the second time on
#   the first one's database.
# GRT_STEP setup: setup at SS once more, for what the hold buffers cost,
#   keeping them; it writes GRT_OUT and the router's guides.
#
# Why hold is repaired at FF here
# The tree stage repairs hold at FF on placement parasitics with a 4 ps
# margin, and before this step nothing repaired FF
# hold after it. On run layout-6's routed
# layout (extracted parasitics, FF, SI pins timed) 182 endpoints were under
# the routed-layout ECO's 4 ps margin and 73 under 0, worst -13.85 ps at the
# write data of line-buffer bank 2; the same database on global-route
# parasitics read -12.40 ps at worst. The misses then had to be mended by a
# hold ECO on the routed layout, whose routing stopped on DRT-1231 in every
# round of layouts 5 and 6 (design review, cases L8 and L9). So they are
# mended here, where new cells are routed with the rest.
#
# The margins come from the same database: routed slack less global-route
# slack, endpoint by endpoint, at FF.
# - Macro write data and address pins: median -11 ps, worst -18 ps. Global
#   route overestimates the long clock wires of the register tree, which
#   launches these paths, more than the short clock chains of the macros
#   (launch 22 ps earlier once routed, macro clock 12.6 ps earlier).
# - Register pins: -11 ps or better, except at u_command_port.command_read_data
#   (D and SI), -24 to -37 ps. There the routed clock net
#   clknet_0_u_command_port.read_data_clock (fanout 16, 2,978 ohm in 68
#   segments) made the stage to clkbuf_4_11_0 55.6 ps against 25.8 ps on
#   global-route parasitics, which delays the capture clock. Why the router
#   took that net so far round is not known.
# Raising every endpoint to these margins on layout-6's global-route slack
# would have left, by the same deltas, 15 endpoints under 4 ps once routed
# and 7 under 0, all at command_read_data, with 1,780 endpoints repaired; the
# extra margin at command_read_data covers its worst delta.
#
# Release 1.1's tree no longer has those deltas. On layout-15 (make
# hold-delta, run hold-2), of the pins under 25 ps at global route none lost
# more than 9.38 ps once routed, the macro pins 9.02 ps at most and
# command_read_data 5.27 ps. So one 10 ps margin now serves every endpoint,
# and the routed ECO's swaps take what the worst deltas leave under its own
# 4 ps.
#
# Why hold is repaired twice
# The repair's own incremental route can read more slack on its nets than a
# fresh global route of the same database. On layout-16, 29 pins read +6.01
# ps after the repair and -3.41 ps on a fresh route of its database, and
# missed by up to 5.67 ps once routed (design review, case R14). So a second
# session starts from a fresh route of the first one's database and repairs
# what it finds under the margin.
set grt_hold_margin 10
# Added to the hold uncertainty at the macros' clock pins
set grt_macro_extra 0
# Added to the hold uncertainty at the clock pins of these registers
set grt_register_extra {u_command_port.command_read_data* 0}
set grt_buffer_percent 4

set step $::env(GRT_STEP)
if {$step eq "hold"} {
    set corners FF
} elseif {$step eq "setup"} {
    set corners SS
} else {
    error "grt_hold: GRT_STEP is hold or setup, not $step"
}
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]

read_db $::env(GRT_IN)
set ::clock_tree_built 1
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] route_adjust.tcl]
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
set block [ord::get_db_block]
set report $::env(GRT_OUT).rpt
set handle [open $report w]
close $handle

proc grt_report {title} {
    global report
    set handle [open $report a]
    puts $handle "grt_hold: $title"
    close $handle
    puts "grt_hold: $title"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_worst_slack -max >> $report
    report_worst_slack -min >> $report
    report_tns >> $report
}

if {$step eq "hold"} {
    # The constraints come after the parasitics (flow/common.tcl, read_constraints).
    read_constraints flow/eco_hold.sdc

    # Extra hold uncertainty where routing costs more hold slack than global
    # route shows, over the functional constraints' own
    set handle [open constraints/func.sdc]
    set text [read $handle]
    close $handle
    if {![regexp -line {^set_clock_uncertainty -hold (\S+) \[get_clocks clk_core\]$} $text match base]} {
        error "grt_hold: no hold uncertainty for clk_core in constraints/func.sdc"
    }
    set macro_clocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [$inst findITerm clk]
            if {$pin eq "NULL"} {
                error "grt_hold: macro [$inst getName] has no clk pin"
            }
            lappend macro_clocks "[$inst getName]/clk"
        }
    }
    if {[llength $macro_clocks] != 11} {
        error "grt_hold: [llength $macro_clocks] macro clock pins, not 11"
    }
    set_clock_uncertainty -hold [expr {$base + $grt_macro_extra}] [get_pins $macro_clocks]
    puts "grt_hold: hold uncertainty [expr {$base + $grt_macro_extra}] ps at [llength $macro_clocks] macro clock pins"
    foreach {pattern extra} $grt_register_extra {
        set pins [get_pins -quiet $pattern/CLK]
        if {[llength $pins] == 0} {
            error "grt_hold: no register clock pin matches $pattern/CLK"
        }
        set_clock_uncertainty -hold [expr {$base + $extra}] $pins
        puts "grt_hold: hold uncertainty [expr {$base + $extra}] ps at [llength $pins] clock pins of $pattern"
    }

    grt_report "hold at FF, before (extra uncertainty included)"
    repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent $grt_buffer_percent
} else {
    read_constraints $::env(SDC_FILE)
    grt_report "setup at SS, before"
    # Buffer removal would take out the hold buffers of the FF session.
    repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $setup_margin
}

# New cells are legalized and routed inside an incremental session, as in
# flow/global_route.tcl.
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(GRT_OUT).congestion.rpt

estimate_parasitics -global_routing
grt_report "after"
report_checks -path_delay [expr {$step eq "hold" ? "min" : "max"}] -group_path_count 5 \
    -endpoint_path_count 1 -format summary >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_db $::env(GRT_OUT)
if {$step eq "setup"} {
    write_guides $out/5_1_route.guide
}
