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
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
# The constraints come after the parasitics (flow/common.tcl, read_constraints).
read_spef $::env(ECO_SPEF)
read_constraints $::env(ECO_SDC)
set block [ord::get_db_block]

puts "eco_setup: before"
report_worst_slack -max
report_worst_slack -min
report_tns
# Slew and load at SS on the layout after the hold ECO, reported only: this
# step changes no wire, and the hold ECO loads FF alone
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "eco_setup: $slew_violations pins over their slew limit, $cap_violations over their capacitance limit"
if {$slew_violations + $cap_violations <= 100} {
    report_check_types -max_slew -max_capacitance -violators
}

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

# The swaps are chosen here and made on a second copy of the routed database.
# In this session the global router watches every master swap: with no
# incremental route open its callback crashed (signal 11 in
# GlobalRouter::addDirtyNet), and with one open it took the wires off the
# swapped cells' nets (22 nets unwired, 24 opens in sign-off, on trials of run
# layout-2). The second copy has no router attached.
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
set swaps {}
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
        dict set swaps $name $new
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

puts "eco_setup: after, in this session"
report_worst_slack -max
report_worst_slack -min
report_tns

# The swaps on a plain copy of the routed database
set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(ECO_IN)
set copy_block [[$copy getChip] getBlock]
set wired_before [routed_nets $copy_block]
dict for {name new} $swaps {
    [$copy_block findInst $name] swapMaster [$copy findMaster $new]
}
set wired_after [routed_nets $copy_block]
if {$wired_after ne $wired_before} {
    error "eco_setup: [llength $wired_before] signal nets had wires before and [llength $wired_after] after"
}
puts "eco_setup: [dict size $swaps] cells swapped to another threshold voltage, [llength $wired_after] signal nets still wired"
odb::write_db $copy $::env(ECO_OUT)
