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

# Slew by threshold-voltage swaps of the drivers
# A pin over its slew limit gets its net's driver one step faster (R to L, L
# to SL), which drives harder in the same footprint. Run layout-7 had 9 pins
# over the 320 ps limit at SS, worst 332.7 ps, on nets of the hold buffers
# put in at global route and of scan flops; sign-off failed on them, and this
# session's figures were sign-off's to the picosecond. Faster drivers take
# hold slack at FF, which sign-off judges.
proc slew_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match "*VIOLATED*" $line]} {
            error "eco_setup: slew line not understood: $line"
        }
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "eco_setup: [llength $pins] slew violators read, [sta::max_slew_violation_count] counted"
    }
    return $pins
}
set db [ord::get_db]
set slew_swaps 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set pins [slew_violators]
    puts "eco_setup: slew pass $pass, [llength $pins] pins over their limit"
    if {![llength $pins]} break
    set drivers {}
    foreach name $pins {
        set pin [get_pins $name]
        if {[llength $pin] != 1} {
            error "eco_setup: slew pin $name not found"
        }
        set driver {}
        foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            lappend driver $candidate
        }
        if {[llength $driver] != 1} {
            puts "eco_setup: $name has [llength $driver] drivers, left alone"
            continue
        }
        dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
    }
    set swapped 0
    foreach inst [dict keys $drivers] {
        set old [[$inst getMaster] getName]
        if {[regexp {^(.*_ASAP7_75t_)R$} $old -> stem]} {
            set new ${stem}L
        } elseif {[regexp {^(.*_ASAP7_75t_)L$} $old -> stem]} {
            set new ${stem}SL
        } else {
            puts "eco_setup: [$inst getName] ($old) has no faster twin, left alone"
            continue
        }
        if {[$db findMaster $new] eq "NULL"} {
            puts "eco_setup: [$inst getName] ($old) has no $new, left alone"
            continue
        }
        $inst swapMaster [$db findMaster $new]
        puts "eco_setup: [$inst getName] $old to $new for slew"
        incr swapped
    }
    incr slew_swaps $swapped
    if {!$swapped} break
}
puts "eco_setup: $slew_swaps drivers swapped for slew, [sta::max_slew_violation_count] pins still over"

# Outputs as the top sees them
# The SDC counts an output's budget from the reference register's late clock
# arrival, with no reconvergence credit to take back, so the block's own check
# gives each output the whole 5% spread of that register's insertion. At the
# top the capturing register hangs on the top's tree, which the top balances
# to the reference's latency, and its early arrival binds: the hand-off
# check times the SS view that way (tests/handoff/macro.tcl). On run layout-7
# every output read 58 ps less there than in the netlist, and
# coh_snprsp_data[137] missed its budget by 0.7 ps (+57.3 ps in the netlist).
# An output under the margin below, once the spread is taken off, gets the
# cells of its worst path from the launching register to the pin one step
# faster (R to L, then L to SL), where a cell drives that path alone, so no
# other endpoint gains speed. The register itself is left alone.
set output_margin 5.0
# The reference of each clock is the register that the SDC chose when this
# session read it (sign-off's at_mean_arrival keeps it by clock and pin name).
set spreads {}
foreach clock [all_clocks] {
    set chosen [array names ::clock_arrival::chosen "[get_name $clock],*"]
    if {[llength $chosen] != 1} {
        error "eco_setup: [llength $chosen] reference registers for [get_name $clock]"
    }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    set spread [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
    dict set spreads [get_name $clock] $spread
    puts "eco_setup: reference of [get_name $clock] [get_full_name $pin], late less early [format %.2f $spread] ps"
}
proc outputs_at_top {spreads} {
    set rows {}
    foreach port [all_outputs] {
        set slack [get_property $port slack_max]
        if {abs($slack) > 1e29} continue
        set ends [find_timing_paths -to $port -path_delay max -group_path_count 1]
        if {[llength $ends] != 1} {
            error "eco_setup: no path to output [get_full_name $port]"
        }
        set end [lindex $ends 0]
        set clock [get_name [$end target_clk]]
        if {![dict exists $spreads $clock]} {
            error "eco_setup: output [get_full_name $port] is timed by $clock, which has no reference"
        }
        lappend rows [list [expr {$slack - [dict get $spreads $clock]}] [get_full_name $port]]
    }
    return [lsort -real -index 0 $rows]
}
# Cells of the worst path from an output back to its launching register,
# where each drives only the next pin of the path. A path end lives only until
# the next search, so the path is found again here and read at once.
proc output_path_cells {name} {
    set cells {}
    set ends [find_timing_paths -to [get_ports $name] -path_delay max -group_path_count 1]
    if {[llength $ends] != 1} {
        error "eco_setup: no path to output $name"
    }
    set pins [[[lindex $ends 0] path] pins]
    if {[get_full_name [lindex $pins 0]] ne $name} {
        error "eco_setup: the path to $name ends at [get_full_name [lindex $pins 0]]"
    }
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set pin [lindex $pins $index]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
            break
        }
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        set load_ports [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $loads] + [llength $load_ports] != 1} {
            puts "eco_setup: [get_full_name $cell] drives [expr {[llength $loads] + [llength $load_ports]}] loads, left alone"
            continue
        }
        lappend cells $cell
    }
    return $cells
}
set output_swaps 0
set rows [outputs_at_top $spreads]
puts "eco_setup: outputs at the top before, worst [format %.2f [lindex $rows 0 0]] ps ([lindex $rows 0 1])"
for {set pass 1} {$pass <= 2} {incr pass} {
    set short {}
    foreach row $rows {
        if {[lindex $row 0] >= $output_margin} break
        lappend short $row
    }
    puts "eco_setup: output pass $pass, [llength $short] outputs under $output_margin ps at the top"
    if {![llength $short]} break
    set swapped 0
    foreach row $short {
        lassign $row slack name
        foreach cell [output_path_cells $name] {
            set inst [sta::sta_to_db_inst $cell]
            set old [[$inst getMaster] getName]
            if {[regexp {^(.*_ASAP7_75t_)R$} $old -> stem]} {
                set new ${stem}L
            } elseif {[regexp {^(.*_ASAP7_75t_)L$} $old -> stem]} {
                set new ${stem}SL
            } else {
                continue
            }
            if {[$db findMaster $new] eq "NULL"} {
                puts "eco_setup: [$inst getName] ($old) has no $new, left alone"
                continue
            }
            $inst swapMaster [$db findMaster $new]
            puts "eco_setup: [$inst getName] $old to $new for $name ([format %.2f $slack] ps at the top)"
            incr swapped
        }
    }
    incr output_swaps $swapped
    set rows [outputs_at_top $spreads]
    if {!$swapped} break
}
puts "eco_setup: $output_swaps cells swapped for outputs, worst at the top [format %.2f [lindex $rows 0 0]] ps ([lindex $rows 0 1])"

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
