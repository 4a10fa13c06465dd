# Clock drivers once the tree is built
# Sourced by cts.tcl after the constraints are read again on the built tree,
# with placement parasitics at SS.
set block [ord::get_db_block]
set db [ord::get_db]

# Bank clock gates
# A bank's gate drives the macro's clock pin (25 fF) alone, and the tree
# builder leaves that net unbuffered: in run layout-2 the eleven ICGx1 gave
# 388 ps of slew at SS, over the 320 ps limit. Each such gate gets a clock
# buffer of the tree's kind.
set clock_buffer [get_lib_cells */$cts_buffer]
set macro_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set inst [sta::sta_to_db_inst $cell]
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm GCLK]]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        lappend macro_gates $cell
    }
}
foreach cell $macro_gates {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
    insert_buffer -buffer_cell $clock_buffer -net [get_nets -of_objects $pin] \
        -buffer_name [get_full_name $cell]_macro_buffer
}
puts "clock_drivers: [llength $macro_gates] clock buffers after bank gates"
if {[llength $macro_gates] == 0} {
    error "clock_drivers: no bank clock gate found"
}

# Slow clock gates
# A gate drives its registers, or the root buffer of a subtree. In run layout-2 the port
# register u_line_buffer.stage_data[45] sat 70.9 ps after the port registers'
# mean behind u_line_buffer.u_stage_gate, an ICGx1 whose output slew was
# 49 ps at SS on placement parasitics right after the tree (21 ps as ICGx3).
# Any gate whose output is slower than $gate_output_slew steps up one size,
# in up to five passes. The tree's own buffers are not resized: their
# slowest sinks (65 ps at SS) owe their slew to the leaf wires, which no
# stronger driver changed on that tree; the leaf clusters are kept smaller
# instead (layout_settings.tcl).
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
for {set pass 1} {$pass <= 5} {incr pass} {
    estimate_parasitics -placement
    set slow 0
    set swapped 0
    set worst 0.0
    foreach cell $gates {
        set slew [get_property [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"] slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $gate_output_slew} continue
        incr slow
        set inst [sta::sta_to_db_inst $cell]
        if {![regexp {^(ICG[^_]+)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> kind suffix]} continue
        set index [lsearch -exact $gate_ladder $kind]
        if {$index < 0 || $index + 1 >= [llength $gate_ladder]} continue
        $inst swapMaster [$db findMaster [lindex $gate_ladder [expr {$index + 1}]]$suffix]
        incr swapped
    }
    puts [format "clock_drivers: pass %d, slowest gate output %.1f ps, %d gates over %.0f ps, %d made stronger" \
        $pass $worst $slow $gate_output_slew $swapped]
    if {$swapped == 0} break
}

# Entry buffer and the free registers, once the gates have their sizes
source [file join [file dirname [info script]] tree_balance.tcl]

# Gate subtrees, ahead of the bank clocks, which follow their capture
# registers' gates
source [file join [file dirname [info script]] gate_balance.tcl]

# Bank clock arrival
# Each macro's clock is set $bank_clock_lead ps before the mean arrival at
# the registers that capture its read data. The kit's SRAM view asks 50 ps of
# hold on every input at every corner, and on layout-10, whose banks arrived
# with their capture registers, the macro pins took 1,984 hold cells (run
# tree-1). The read data leaves the macro a fixed clock-to-output (196 ps
# with the early derate) after its clock, which covers the lead at SS. A bank
# that arrives later moves its gate onto the tree net within
# $bank_clock_reach um that brings it nearest the target, and a bank that is
# still early gets clock buffers in a chain.
proc pin_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

set tree_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set clocks [get_property [get_pins [$inst getName]/Y] clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk_core"} continue
    set output [$inst findITerm Y]
    lassign [$inst getLocation] x y
    lappend tree_nets [list [$output getNet] [get_pins [$inst getName]/Y] $x $y]
}
if {[llength $tree_nets] == 0} {
    error "clock_drivers: no tree net for the bank gates"
}

# Moves a gate's clock pin to the tree net within the reach (um) that brings
# a sink below the gate, now at the given arrival, nearest the target
proc move_gate {gate arrival target reach} {
    global tree_nets dbu
    set gate_clock [$gate findITerm CLK]
    set below [expr {$arrival - [pin_arrival [get_pins [$gate getName]/CLK]]}]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_miss 0.0
    foreach entry $tree_nets {
        lassign $entry net driver x y
        if {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu) > $reach} continue
        set miss [expr {abs([pin_arrival $driver] + $below - $target)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $net
            set best_miss $miss
        }
    }
    if {$best eq "" || $best eq [$gate_clock getNet]} {
        return 0
    }
    $gate_clock disconnect
    $gate_clock connect $best
    estimate_parasitics -placement
    return 1
}

set delay_buffers 0
set bank_moves 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_pin [get_pins $name/clk]
    set capture {}
    foreach endpoint [get_fanout -from [get_pins $name/rd_out*] -endpoints_only -flat] {
        set cell [get_cells -of_objects $endpoint]
        if {[string match SDFH* [get_property $cell ref_name]]} {
            lappend capture [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        }
    }
    if {[llength $capture] == 0} {
        error "clock_drivers: no register captures the read data of $name"
    }
    estimate_parasitics -placement
    set target 0.0
    foreach pin $capture {
        set target [expr {$target + [pin_arrival $pin]}]
    }
    set target [expr {$target / [llength $capture] - $bank_clock_lead}]
    set before [pin_arrival $clock_pin]

    # Gate of the bank, through its clock buffer
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    while {![string match ICG* [[$gate getMaster] getName]]} {
        set gate [[[$gate findITerm A] getNet] getFirstOutput]
        if {$gate eq "NULL"} {
            error "clock_drivers: no clock gate ahead of $name"
        }
        set gate [$gate getInst]
    }
    if {$before > $target + $macro_clock_band} {
        incr bank_moves [move_gate $gate $before $target $bank_clock_reach]
    }
    set added 0
    while {[pin_arrival $clock_pin] < $target - $macro_clock_band && $added < $macro_clock_buffers} {
        set net [[[$inst findITerm clk] getNet] getName]
        insert_buffer -buffer_cell $clock_buffer -net [get_nets $net] -buffer_name ${name}_clock_delay
        incr added
        estimate_parasitics -placement
    }
    incr delay_buffers $added
    puts [format "clock_drivers: %s clock %.1f ps, target %.1f ps, %d capture registers, gate on %s, %d buffers, now %.1f ps" \
        $name $before $target [llength $capture] [[[$gate findITerm CLK] getNet] getName] $added [pin_arrival $clock_pin]]
}
puts "clock_drivers: $bank_moves bank gates moved, $delay_buffers clock buffers ahead of the macros"

# Divided clock
# The divider's gate is a sink of the main tree and drives a tree of its
# own, so clk_cfg arrived 105 ps after clk_core on a trial tree (run tree-2),
# and in shift mode, where clk_core clocks both, the paths into the register
# file took 173 hold cells at its inputs alone. The gate moves to the tree
# net that brings the clk_cfg registers' mean nearest clk_core's.
set means {clk_core {0.0 0} clk_cfg {0.0 0}}
foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_full_name $clocks]
    if {![dict exists $means $clock]} continue
    lassign [dict get $means $clock] sum count
    dict set means $clock [list [expr {$sum + [pin_arrival $pin]}] [incr count]]
}
dict for {clock entry} $means {
    lassign $entry sum count
    if {$count == 0} {
        error "clock_drivers: no $clock register"
    }
    dict set means $clock [expr {$sum / $count}]
}
set divider [sta::sta_to_db_inst [get_cells -of_objects [get_property [get_clocks clk_cfg] sources]]]
set before [dict get $means clk_cfg]
set moved [move_gate $divider $before [dict get $means clk_core] $divider_reach]
set after 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name $clocks] eq "clk_cfg" &&
        ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set after [expr {$after + [pin_arrival $pin]}]
        incr count
    }
}
puts [format "clock_drivers: clk_cfg registers at %.1f ps against clk_core's %.1f ps, divider %s, now %.1f ps" \
    $before [dict get $means clk_core] [expr {$moved ? "moved" : "kept"}] [expr {$after / $count}]]
