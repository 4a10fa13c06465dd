# Clock-gate subtrees balanced against each other
# Sourced by flow/clock_drivers.tcl before the bank clocks, with placement
# parasitics at SS. The tree builder balances a gate as one sink and builds
# its subtree below it, so subtrees of different depth arrive apart. Run
# layout-4's tree, with the stronger gates, clocked the 440 registers behind
# u_stream_receive.u_edge_gate at 386.1 ps mean against 449.4 ps for all
# 14,635 clk_core registers, and its port registers spread from 377.1 to
# 488.1 ps, past what the port-skew moves could mend.
# Each gate whose registers arrive more than $gate_balance_band before the
# mean of all clk_core registers gets small clock buffers ahead
# of its clock pin, one at a time, until its registers' mean is within the
# band. Late subtrees are left as they are. Gates of clk_cfg are left alone,
# because the divided clock is balanced with clk_core through its own gate.
set block [ord::get_db_block]

proc gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)[^_]*_ASAP7} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc gate_means {groups} {
    set means {}
    dict for {gate pins} $groups {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [arrival $pin]}]
        }
        dict set means $gate [expr {$sum / [llength $pins]}]
    }
    return $means
}

# Registers by their nearest gate
estimate_parasitics -placement
set core_pins {}
set groups {}
set core_clock [get_clocks clk_core]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk_core"} {
        set gate [gate_of $iterm]
        if {$gate ne ""} {
            dict set skipped [$gate getName] 1
        }
        continue
    }
    lappend core_pins $pin
    set gate [gate_of $iterm]
    if {$gate ne ""} {
        dict lappend groups [$gate getName] $pin
    }
}
if {[dict size $groups] == 0} {
    error "gate_balance: no clk_core register behind a clock gate"
}
foreach name [dict keys $groups] {
    if {[info exists skipped] && [dict exists $skipped $name]} {
        dict unset groups $name
    }
}

proc core_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

# Delay the early gates
# One buffer for each early gate in a pass, and the parasitics once a pass,
# because the gates are cloned to their registers (flow/gate_split.tcl) and
# number over a thousand.
set clock_buffer [get_lib_cells */$gate_balance_buffer]
set target [core_mean $core_pins]
set means [gate_means $groups]
set early [dict filter $means script {gate mean} {expr {$mean < $target - $gate_balance_band}}]
puts [format "gate_balance: %d gates over %d clk_core registers, mean %.1f ps, %d gates more than %.0f ps early" \
    [dict size $groups] [llength $core_pins] $target [dict size $early] $gate_balance_band]
set inserted 0
for {set pass 1} {$pass <= $gate_balance_buffers && [dict size $early] > 0} {incr pass} {
    foreach gate [lsort [dict keys $early]] {
        set clock_net [[[$block findInst $gate] findITerm CLK] getNet]
        insert_buffer -buffer_cell $clock_buffer -net [get_nets [$clock_net getName]] \
            -load_pins [get_pins $gate/CLK] -buffer_name ${gate}_balance
        incr inserted
    }
    estimate_parasitics -placement
    set still {}
    foreach gate [dict keys $early] {
        dict set still $gate [dict get $groups $gate]
    }
    set means [gate_means $still]
    set early [dict filter $means script {gate mean} {expr {$mean < $target - $gate_balance_band}}]
}
puts [format "gate_balance: %d clock buffers ahead of gates, %d gates still early, clk_core registers now at %.1f ps mean" \
    $inserted [dict size $early] [core_mean $core_pins]]
