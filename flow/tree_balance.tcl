# Free registers against the gated ones
# Sourced by flow/clock_drivers.tcl once the gates have their sizes, with
# placement parasitics at SS.
set block [ord::get_db_block]
set clock_buffer [get_lib_cells */$cts_buffer]

# Ungated branch
# The tree builder pads the free registers' own branch (clk_core_regs) by
# the gates' delay as it finds them. The branch gets buffers of the tree's
# kind at its top while its registers' mean is more than $tree_balance_band
# before the gated registers' mean.
proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc register_means {} {
    set sums {free 0.0 gated 0.0}
    set counts {free 0 gated 0}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk_core"} continue
        set kind [expr {[behind_gate [clock_path $iterm]] ? "gated" : "free"}]
        dict set sums $kind [expr {[dict get $sums $kind] + [arrival $pin]}]
        dict incr counts $kind
    }
    foreach kind {free gated} {
        if {[dict get $counts $kind] == 0} {
            error "tree_balance: no $kind clk_core register"
        }
    }
    list [expr {[dict get $sums free] / [dict get $counts free]}] \
        [expr {[dict get $sums gated] / [dict get $counts gated]}]
}

# Top of the free registers' branch: the first cell on their way from the
# pin that no gated register passes
proc clock_path {iterm} {
    set path {}
    while 1 {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return $path
        }
        set inst [$driver getInst]
        set path [linsert $path 0 $inst]
        set iterm [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    }
}

# A register is gated when a gate lies anywhere on its clock path, since a
# gate with more than $gate_tree_loads registers drives a subtree of its own
proc behind_gate {path} {
    foreach inst $path {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set gated_cells {}
set free_paths {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk_core"} continue
    set path [clock_path $iterm]
    if {[behind_gate $path]} {
        foreach inst $path {
            dict set gated_cells [$inst getName] 1
        }
    } else {
        lappend free_paths $path
    }
}
set branch ""
foreach path $free_paths {
    set top ""
    foreach inst $path {
        if {![dict exists $gated_cells [$inst getName]]} {
            set top $inst
            break
        }
    }
    if {$top eq "" || ($branch ne "" && $top ne $branch)} {
        error "tree_balance: the free registers share no branch of their own"
    }
    set branch $top
}
if {$branch eq ""} {
    error "tree_balance: no free clk_core register"
}
puts "tree_balance: free registers below [$branch getName]"
lassign [register_means] free gated
puts [format "tree_balance: free registers %.1f ps, gated %.1f ps" $free $gated]
set added 0
while {$free < $gated - $tree_balance_band && $added < $tree_balance_buffers} {
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$branch getName]/A] \
        -buffer_name clk_core_regs_delay
    incr added
    estimate_parasitics -placement
    lassign [register_means] free gated
}
puts [format "tree_balance: %d buffers ahead of the free registers, now %.1f ps against %.1f ps" \
    $added $free $gated]
