# Timing ECO on the routed database, one corner and mode a session
# ECO_STEP is hold or setup. Parasitics come from flow/extract.tcl, because
# extraction drops the router's patches from the database in memory.
set corners $::env(ECO_CORNER)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]

read_db $::env(ECO_IN)
set ::clock_tree_built 1
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
# The constraints come after the parasitics (flow/common.tcl, read_constraints).
read_spef $::env(ECO_SPEF)
read_constraints $::env(ECO_SDC)
set block [ord::get_db_block]
set step $::env(ECO_STEP)

puts "eco: $step at $corners, before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells and signal-net connections as routed
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set routed_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set routed_pins [$net getName] [net_pins $net]
    }
}

# The bank clock buffers and stronger clock gates that this stage once added
# are made in the clock-tree stage since run layout-2 (flow/clock_drivers.tcl).
global_route -start_incremental

# Repair
# The buffer cap keeps a hold ECO from flooding the routed layout; when it is
# reached the repair stops (RSZ-0060) and what it did is kept, routed and
# judged at sign-off. The margin is the ECO's own: on run layout-2's routed
# layout this session's hold slack at FF (-6.10 ps) was sign-off's (-6.1 ps),
# and the tree stage's 12 ps margin there asked for 1,277 buffers on 1,111
# endpoints, whose routing then stopped (DRT-1231).
#
# Hold is repaired only when the worst hold slack is under $eco_hold_trigger,
# and then to the margin. Sign-off fails hold under 0 ps, and this session's
# slack matched sign-off's to the 0.1 ps that sign-off prints on layout-2
# (-6.10 and -6.1 ps). A repair, however small, sends the router back over
# the routed layout, and in runs layout-5, layout-6 and layout-7 that routing
# stopped on DRT-1231 (design review, case L9), so endpoints between the
# trigger and the margin are not worth that risk on their own. Threshold-
# voltage swaps, which route nothing, come first (flow/eco_hold_swap.tcl).
set eco_hold_trigger 0.2
if {$step eq "hold"} {
    set repair {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2}
    set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$worst_hold >= $eco_hold_trigger} {
        puts [format "eco: worst hold slack %.2f ps is not under %.1f ps, no repair" $worst_hold $eco_hold_trigger]
        set repair {}
    }
} else {
    set repair {repair_timing -setup -skip_pin_swap -setup_margin 0}
}
if {[catch $repair message]} {
    puts "eco: repair stopped: $message"
}

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name] ||
        [dict get $routed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new or resized cells"
foreach inst [lrange $changed 0 9] {
    puts "eco:   [$inst getName] [[$inst getMaster] getName]"
}

# Only new and resized cells may move, so every routed cell is locked around
# the legalizer. New cells keep $eco_padding free sites on each side: in run
# layout-5 a buffer set against a scan flop left its SE pin without an access
# point (DRT-1231) and stopped the routing.
set eco_padding 1
if {[llength $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set new_names {}
    foreach inst $changed {
        if {![dict exists $routed [$inst getName]]} {
            lappend new_names [$inst getName]
        }
    }
    set padded {}
    if {[llength $new_names]} {
        set padded [get_cells $new_names]
        if {[llength $padded] != [llength $new_names]} {
            error "eco: [llength $new_names] new cells, [llength $padded] found to pad"
        }
        set_placement_padding -instances $padded -left $eco_padding -right $eco_padding
    }
    puts "eco: [llength $new_names] new cells padded by $eco_padding sites each side"
    detailed_placement
    if {[llength $padded]} {
        set_placement_padding -instances $padded -left 0 -right 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Nets of the changed cells, and every net whose pins changed (a buffer
    # put in or taken out, a gate cloned), are routed again; a routed wire
    # left on a net that lost a pin would short it to the pin's new net.
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set name [$net getName]
        if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]} {
            dict set nets $name $net
        }
    }
    # Nets whose pins had no access point in an earlier round of this stage
    # (ECO_CLEAR_NETS, written below) are routed again as well.
    set cleared_before 0
    if {[info exists ::env(ECO_CLEAR_NETS)] && [file exists $::env(ECO_CLEAR_NETS)]} {
        set handle [open $::env(ECO_CLEAR_NETS)]
        foreach name [split [string trim [read $handle]] "\n"] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: net $name of $::env(ECO_CLEAR_NETS) not found"
            }
            dict set nets $name $net
            incr cleared_before
        }
        close $handle
    }
    puts "eco: $cleared_before nets named by an earlier round's DRT-1231"
    set destroyed 0
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: [dict size $nets] nets to route again, $destroyed of them still wired and now cleared (the global router's incremental session clears the others)"
    global_route -end_incremental

    # Routing
    # The router can stop with DRT-1231 on a pin that lost every access point
    # next to a new cell, on a net that the ECO did not touch (runs layout-2
    # and layout-5). A routing round run again in the same session began from
    # the stopped round's wiring and did not converge (layout-5: 1,680 markers
    # after its first iteration against 780 in the stopped round). So the
    # round's pins' nets are added to ECO_CLEAR_NETS and the session stops;
    # the make rule starts the stage again from the routed database, up to
    # $eco_route_rounds rounds, and the repair, which is the same at a fixed
    # thread count, is made again.
    set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $::env(ECO_OUT).drc.rpt -droute_end_iter 64 -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
        if {$round >= $eco_route_rounds || [llength $pins] == 0 || ![info exists ::env(ECO_CLEAR_NETS)]} {
            error "eco: routing round $round of $eco_route_rounds stopped: $message"
        }
        set names {}
        foreach {match pin} $pins {
            # The router prints the database's own names, escapes included.
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for pin $pin named by DRT-1231"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            if {$net eq "NULL"} {
                error "eco: pin $pin named by DRT-1231 has no net"
            }
            lappend names [$net getName]
        }
        set handle [open $::env(ECO_CLEAR_NETS) a]
        puts $handle [join [lsort -unique $names] "\n"]
        close $handle
        set handle [open $::env(ECO_OUT).retry w]
        puts $handle $round
        close $handle
        error "eco: routing round $round stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins; their nets are added to $::env(ECO_CLEAR_NETS) for round [expr {$round + 1}]"
    }
} else {
    global_route -end_incremental
}
write_db $::env(ECO_OUT)
