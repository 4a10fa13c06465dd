# Timing ECO on the routed database, with extracted parasitics
set corners {SS FF}
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]

read_db $out/5_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Parasitics
# Extraction drops the router's patches from the database, so the routed
# database's parasitics come from a session of their own (flow/extract.tcl).
read_spef $out/5_route.spef

set report $out/5_3_eco.rpt
puts "eco: before repair"
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report

# Cells as routed
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Only new and resized cells may move, so every routed cell is locked around
# the legalizer.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
repair_timing -setup -skip_pin_swap -setup_margin 0

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name] ||
        [dict get $routed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new or resized cells"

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

    # Rerouted nets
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
    detailed_route -output_drc $out/5_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter 64 -verbose 1
} else {
    global_route -end_incremental
}
write_db $out/5_3_eco.odb

# Slack after the round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/5_3_eco.spef
read_spef $out/5_3_eco.spef
puts "eco: after repair"
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
