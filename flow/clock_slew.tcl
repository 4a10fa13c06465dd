# Clock leaves on global-route parasitics

# Target
# Sign-off holds register clock pins to 60 ps at TT. On run layout-3 the
# routed slew of a clock pin was up to 1.27 times its global-route figure at
# TT (1.09 at the 99th percentile of 1,227 leaves). This session has SS
# alone, which is never faster than TT, so the target is 60 / 1.27 = 47 ps at
# SS.
set clock_leaf_slew 47.0
# Drivers step up through the kit's buffers from the tree's BUFx4f leaves
set clock_ladder {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set block [ord::get_db_block]
set db [ord::get_db]

# Worst register clock pin of each net
proc leaf_slews {} {
    set worst {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set slew [get_property $pin slew_max]
        set name [$net getName]
        if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
            dict set worst $name $slew
        }
    }
    return $worst
}

proc slew_summary {label slews} {
    global clock_leaf_slew
    set over 0
    dict for {name slew} $slews {
        if {$slew > $clock_leaf_slew} {
            incr over
        }
    }
    puts [format "clock_slew: %s, %d leaf nets, worst %.1f ps at SS, %d over %.0f ps" \
        $label [dict size $slews] [tcl::mathfunc::max {*}[dict values $slews]] $over $clock_leaf_slew]
}

proc center {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# Split a leaf
# The net's loads are cut in two halves along the net's longer side. A copy
# of the driver, fed from the same net, takes the half farther from the
# driver, and each buffer moves to the middle of its own half. Both stay at
# the same depth of the tree.
#
# Every load counts, not the registers alone. A net of the tree above the
# leaves can carry a register too, such as a scan lockup latch, and is then
# judged here as a leaf. In run layout-7's first global route the split took
# the registers alone: the driver of
# clknet_2_1__leaf_u_coherent_port.g_slot[0].slot_clock went to the middle
# of its two lockup latches, 50 um from the nine leaf buffers that stayed on
# its net, whose input then read 265 ps of slew and 88 ps of wire delay at FF
# on global-route parasitics, and the registers behind them arrived 120 ps
# after their launching registers (hold -59.9 ps at FF). Of that run's 37
# splits, 12 were of nets with loads besides registers on the tree stage's
# database: clock inverters on ten, and nine leaf buffers on each of the two
# coherent-port slot nets.
proc split_leaf {net pass} {
    global block
    set driver [[$net getFirstOutput] getInst]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lappend loads [concat $iterm [center $iterm]]
    }
    if {[llength $loads] < 2} {
        return 0
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set halves [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]

    lassign [center [$net getFirstOutput]] driver_x driver_y
    set middles {}
    set distances {}
    foreach group $halves {
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]] / [llength $group])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]]] / [llength $group])}]
        lappend middles [list $x $y]
        lappend distances [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
    set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
    set near [expr {1 - $far}]

    set clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split$pass]
    set output [odb::dbNet_create $block [$net getName]_split$pass]
    $output setSigType CLOCK
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    [$clone findITerm Y] connect $output
    foreach load [lindex $halves $far] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
    }
    foreach inst [list $clone $driver] group [list $far $near] {
        set box [[$inst getMaster] getWidth]
        lassign [lindex $middles $group] x y
        $inst setLocation [expr {$x - $box / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    return 1
}

# Repair
# Where the wire's share of the worst sink's slew, taken as the root of the
# difference of squares, is over three quarters of the target, no driver can
# make up for it, and the leaf is split. On run layout-3's slowest leaf the
# driver gave 40.8 ps of the sink's 73.7 ps at SS, which leaves 61 ps to the
# wire. Otherwise the driver steps up one size.
#
# Each pass routes the whole design again. The incremental router put the
# nets that it routed again on M2 and M3 whatever the clock layers, and
# their slew rose by up to a half. A whole route also moves leaves that
# were not touched: in run layout-5 the second pass ended with a leaf at
# 74.8 ps at SS that had been under the target before it, so the passes go
# on until none is over, four at most.
estimate_parasitics -global_routing
set slews [leaf_slews]
slew_summary "before" $slews
set resized 0
set split 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set over {}
    dict for {name slew} $slews {
        if {$slew > $clock_leaf_slew} {
            lappend over $name
        }
    }
    if {![llength $over]} break

    foreach name $over {
        set net [$block findNet $name]
        set driver [[$net getFirstOutput] getInst]

        # A gate that drives its registers itself only steps up
        if {[regexp {^(ICG[^_]+)(_ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] -> kind suffix]} {
            set index [lsearch -exact $gate_ladder $kind]
            if {$index >= 0 && $index + 1 < [llength $gate_ladder]} {
                set stronger [lindex $gate_ladder [expr {$index + 1}]]$suffix
                $driver swapMaster [$db findMaster $stronger]
                incr resized
                set action "to $stronger"
            } else {
                set action "left alone"
            }
            puts [format "clock_slew: pass %d, %s, %.1f ps at the worst sink, %s" \
                $pass $name [dict get $slews $name] $action]
            continue
        }
        if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] -> kind suffix]} {
            puts "clock_slew: $name is driven by [[$driver getMaster] getName], left alone"
            continue
        }
        set stronger ""
        set index [lsearch -exact $clock_ladder $kind]
        if {$index >= 0 && $index + 1 < [llength $clock_ladder]} {
            set stronger [lindex $clock_ladder [expr {$index + 1}]]$suffix
        }
        set worst [dict get $slews $name]
        set output [get_property [sta::find_pin [$driver getName]/Y] slew_max]
        set wire [expr {sqrt(max(0.0, $worst * $worst - $output * $output))}]
        if {$wire > 0.75 * $clock_leaf_slew && [split_leaf $net $pass]} {
            incr split
            set action "split"
        } elseif {$stronger ne ""} {
            $driver swapMaster [$db findMaster $stronger]
            incr resized
            set action "to $stronger"
        } else {
            set action "left alone"
        }
        puts [format "clock_slew: pass %d, %s, %.1f ps at the worst sink, %.1f ps at the driver, %s" \
            $pass $name $worst $output $action]
    }
    detailed_placement
    global_route -congestion_iterations 100

    estimate_parasitics -global_routing
    set slews [leaf_slews]
    slew_summary "after pass $pass" $slews
}
puts "clock_slew: $resized drivers made stronger, $split leaves split"

# After the new cells and nets, repair stopped with EST-0104 (inconsistent
# parasitics state) until the parasitics were estimated once from placement
# before global routing again.
estimate_parasitics -placement
