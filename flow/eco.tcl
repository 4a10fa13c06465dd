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
# The buffer cap keeps a hold ECO from flooding the routed layout; when it is
# reached the repair stops (RSZ-0060) and what it did is kept, routed and
# judged at sign-off.
if {$step eq "hold"} {
    set repair {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5}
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
    set destroyed 0
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: wires of $destroyed nets removed for routing again"
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_OUT).drc.rpt \
        -droute_end_iter 64 -verbose 1
} else {
    global_route -end_incremental
}
write_db $::env(ECO_OUT)
