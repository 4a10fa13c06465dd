# Timing ECO on the routed database, one corner and mode a session
# ECO_STEP is hold or setup. Parasitics come from flow/extract.tcl, because
# extraction drops the router's patches from the database in memory.
set corners $::env(ECO_CORNER)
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
set step $::env(ECO_STEP)

puts "eco: $step at $corners, before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells as routed
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
global_route -start_incremental
if {$step eq "hold"} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
} else {
    repair_timing -setup -skip_pin_swap -setup_margin 0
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

# Only new and resized cells may move, so every routed cell is locked around
# the legalizer.
if {[llength $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Nets of the changed cells are routed again.
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_OUT).drc.rpt \
        -droute_end_iter 64 -verbose 1
} else {
    global_route -end_incremental
}
write_db $::env(ECO_OUT)
