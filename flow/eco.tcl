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

# Clock gates
# A bank's gate drives the macro's clock pin (25 fF) alone, which the tree
# builder leaves unbuffered, and an ICGx1 gave it 385 ps of slew. Each such
# gate gets a clock buffer, and any other gate whose output is slower than
# the limit gets the x3 size.
global_route -start_incremental
set clock_buffer [get_lib_cells */$cts_buffer]
set strong_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
set gate_slew_limit 50.0
set macro_gates {}
set slow_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx1_*"] {
    set inst [sta::sta_to_db_inst $cell]
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm GCLK]]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        lappend macro_gates $cell
    } elseif {[get_property $pin slew_max] > $gate_slew_limit} {
        lappend slow_gates $inst
    }
}
foreach cell $macro_gates {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
    insert_buffer -buffer_cell $clock_buffer -net [get_nets -of_objects $pin] \
        -buffer_name [get_full_name $cell]_macro_buffer
}
foreach inst $slow_gates {
    $inst swapMaster $strong_gate
}
puts "eco: [llength $macro_gates] clock buffers after bank gates, [llength $slow_gates] gates now ICGx3"

# Repair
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
