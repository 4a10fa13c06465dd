# Clock entry and the ungated branch
# Sourced by flow/cts.tcl once the tree is built, with placement parasitics
# at SS. The tree builder puts its root buffer at the middle of the sinks,
# about 100 um from the clk_core pin on the west edge, and on layout-10 that
# wire took 58 ps at SS behind the port's driver. A buffer of the tree's kind
# goes next to the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [get_lib_cells */$cts_buffer]

set port [$block findBTerm clk_core]
set pin_box [$port getBBox]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu + 2.0}]
set entry_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set root_pins {}
foreach iterm [[$port getNet] getITerms] {
    lappend root_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
if {[llength $root_pins] == 0} {
    error "tree_balance: nothing on the clk_core net"
}
insert_buffer -buffer_cell $clock_buffer -load_pins $root_pins -location [list $entry_x $entry_y] \
    -buffer_name clk_core_entry -net_name clk_core_entry
estimate_parasitics -placement

# Ungated branch
# The gates of clk_core are sinks of the same tree as the free registers and
# drive their registers themselves (flow/gate_split.tcl), so a gated register
# arrives a gate's delay after a free one. The free registers hang on one
# branch of their own (clk_core_regs), which gets buffers of the tree's kind
# at its top until its registers' mean is within $tree_balance_band of the
# gated registers' mean.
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
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        set kind [expr {[string match ICG* [[$driver getMaster] getName]] ? "gated" : "free"}]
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

set gated_cells {}
set free_paths {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk_core"} continue
    set path [clock_path $iterm]
    if {[string match ICG* [[[lindex $path end] getMaster] getName]]} {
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
