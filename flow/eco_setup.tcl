# Setup ECO on the routed database by threshold-voltage swaps alone
# The kit's R, L and SL flavours of a cell share one layout, pins included,
# so a swap leaves every wire in place and needs no routing. Routing again
# after the hold ECO's 1,277 buffers took over an hour of detailed routing on
# this block, and a second round for setup would double it. Any change that
# moves a pin stops this step.
set corners SS
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]

read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]

puts "eco_setup: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Masters as routed
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [[$inst getMaster] getName]
}

# Signal nets with wires, as routed
proc routed_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            lappend nets [$net getName]
        }
    }
    return $nets
}
set wired_before [routed_nets $block]

# Swapping a master on the routed database without an incremental global
# route open crashed in the router's callback (signal 11 in
# GlobalRouter::addDirtyNet, run layout-2). The route is opened so that the
# callback has its data, and never closed: closing it routed the swapped
# cells' 24 nets again in the router's own data and left them without wires
# (24 opens in sign-off on a trial of run layout-2).
global_route -start_incremental
if {[catch {repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin 0} message]} {
    puts "eco_setup: repair stopped: $message"
}

# The footprint of a master: its size and every pin shape
proc footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

set db [ord::get_db]
set swapped 0
set moved {}
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $routed $name]} {
        lappend moved $name
        continue
    }
    set old [dict get $routed $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    if {[footprint [$db findMaster $old]] ne [footprint [$inst getMaster]]} {
        lappend moved $name
    } else {
        incr swapped
    }
}
foreach name [dict keys $routed] {
    if {![dict exists $present $name]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "eco_setup: [llength $moved] cells added, removed or changed in footprint, first [lindex $moved 0]"
}
set wired_after [routed_nets $block]
if {$wired_after ne $wired_before} {
    error "eco_setup: [llength $wired_before] signal nets had wires before and [llength $wired_after] after"
}
puts "eco_setup: $swapped cells swapped to another threshold voltage, [llength $wired_after] signal nets still wired"

puts "eco_setup: after"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(ECO_OUT)
