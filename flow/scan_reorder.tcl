# Scan chains in clock-tree order
# Sourced by cts.tcl once the tree is built, with placement parasitics at SS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)[^_]*_ASAP7} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc flops_fed_by {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[flops_fed_by $output]
            }
        } elseif {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        }
    }
    return $found
}

# The next SI pin on a chain, through repeaters
proc scan_inputs_after {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_inputs_after $output]
            }
        } elseif {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        }
    }
    return $found
}

# Repeaters left without a load once an SI pin has moved
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} return
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        remove_dangling $input
    }
}

# Clock arrival at each scan flop, midway between early and late
set arrivals {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == CLK"] {
    dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] \
        [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
proc clock_arrival {inst} {
    dict get $::arrivals [$inst getName]
}

# Gate or root above a leaf, through the tree's own buffers
proc clock_branch {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} {
            return [$net getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Synchronizers
# A first stage and its second stay together as one unit, and the second's
# SI stays on its own D net, as in scan_stitch.tcl.
set second_of {}
foreach port {rst_core_n rst_cfg_n} {
    set firsts [flops_fed_by [[$block findBTerm $port] getNet]]
    if {[llength $firsts] != 1} {
        error "scan_reorder: $port reaches [llength $firsts] flops, expected one synchronizer"
    }
    set first [lindex $firsts 0]
    set seconds [flops_fed_by [[$first findITerm QN] getNet]]
    if {[llength $seconds] != 1} {
        error "scan_reorder: synchronizer stage [$first getName] feeds [llength $seconds] flops"
    }
    dict set second_of [$first getName] [lindex $seconds 0]
}

# Chains as stitched
# A unit is {x y leaf branch arrival flops}.
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set units {}
    set head ""
    while 1 {
        set next [scan_inputs_after $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            error "scan_reorder: chain $chain forks after [llength $units] units"
        }
        set flop [[lindex $next 0] getInst]
        if {$head eq ""} {
            set head [[lindex $next 0] getNet]
        }
        set flops [list $flop]
        if {[dict exists $second_of [$flop getName]]} {
            lappend flops [dict get $second_of [$flop getName]]
        }
        set leaf [[$flop findITerm CLK] getNet]
        lassign [center $flop] x y
        lappend units [list $x $y [$leaf getName] [clock_branch $leaf] [clock_arrival $flop] $flops]
        set net [[[lindex $flops end] findITerm QN] getNet]
    }

    # The pin that takes the last flop's output on to scan_out. A repeater
    # that also drives logic stays with the old flop.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tail $port
    set net [$port getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan_reorder: no driver ahead of scan_out\[$chain\]"
        }
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {![is_repeater [$driver getInst]] || $loads > 1} break
        set tail [[$driver getInst] findITerm A]
        set net [$tail getNet]
    }
    set driver [$net getFirstOutput]
    while {[is_repeater [$driver getInst]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {[$driver getInst] ne [lindex $units end 5 end]} {
        error "scan_reorder: scan_out\[$chain\] does not follow the chain's last flop"
    }
    lappend chains [list $units $head $tail]
}

# Order within a chain
# Stitched by location alone, 9,692 of the 14,911 SI hops on run layout-3's
# tree went from one clock gate's branch to another, and they held 5,996 of
# the 6,076 SI pins under the 12 ps hold margin at FF. Each chain keeps its
# flops, its ports and its length, and still runs east through the upper half
# of its band and back west through the lower half, now in windows
# $scan_window um wide. In a window, the units of one branch follow each
# other, leaf by leaf, latest clock first. A hop down to a branch whose clock
# arrives at least $scan_safe_step ps earlier at SS needs no help, so such a
# branch is taken next where there is one. Otherwise the latest branch left
# follows, and the hop up may need a lockup latch.
proc branch_order {units previous} {
    global scan_safe_step
    set branches {}
    foreach unit $units {
        dict lappend branches [lindex $unit 3] $unit
    }
    set means {}
    dict for {branch members} $branches {
        set sum 0.0
        foreach unit $members {
            set sum [expr {$sum + [lindex $unit 4]}]
        }
        dict set means $branch [expr {$sum / [llength $members]}]
    }
    set order {}
    while {[dict size $branches]} {
        set best ""
        set best_safe 0
        dict for {branch mean} $means {
            set safe [expr {$previous ne "" && $mean <= $previous - $scan_safe_step}]
            if {$best eq "" || $safe > $best_safe || ($safe == $best_safe && $mean > [dict get $means $best])} {
                set best $branch
                set best_safe $safe
            }
        }
        set leaves {}
        foreach unit [dict get $branches $best] {
            dict lappend leaves [lindex $unit 2] $unit
        }
        set leaf_order {}
        dict for {leaf members} $leaves {
            lappend leaf_order [list [lindex $members 0 4] $members]
        }
        foreach entry [lsort -real -decreasing -index 0 $leaf_order] {
            lappend order [lindex $entry 1]
        }
        set previous [dict get $means $best]
        dict unset branches $best
        dict unset means $best
    }
    return [list $order $previous]
}

# Nearest neighbour within a leaf, from the point reached
proc walk {units x y} {
    set path {}
    while {[llength $units]} {
        set best 0
        set best_distance -1
        set index 0
        foreach unit $units {
            set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend path $unit
        lassign $unit x y
    }
    return $path
}

set window [expr {round($scan_window * $dbu)}]
set lockup_master [[ord::get_db] findMaster $lockup_cell]
if {$lockup_master eq "NULL"} {
    error "scan_reorder: no $lockup_cell in the library"
}
set power [$block findNet VDD]
set ground [$block findNet VSS]
set handle [open $out/scan_chains.txt w]
puts $handle "# chain position instance scan_input_from"
set lockups 0
set branch_hops 0
set leaf_hops 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [lindex $chains $chain] units head tail

    # Ends
    # The first and the last unit stay in place. They are port registers of
    # scan_in and scan_out, which port_skew.tcl has brought near the mean
    # arrival. Taken into the order, a late flop became a chain's first on
    # run layout-3's tree, 40 ps after the port registers' mean at FF.
    set inner [lrange $units 1 end-1]

    # Halves and windows
    set heights [lsort -integer [lmap unit $inner {lindex $unit 1}]]
    set middle [lindex $heights [expr {[llength $heights] / 2}]]
    set upper {}
    set lower {}
    foreach unit $inner {
        set column [expr {[lindex $unit 0] / $window}]
        if {[lindex $unit 1] >= $middle} {
            dict lappend upper $column $unit
        } else {
            dict lappend lower $column $unit
        }
    }
    lassign [lindex $units 0] x y
    set order [list [lindex $units 0]]
    set previous [lindex $units 0 4]
    foreach {half direction} [list $upper -increasing $lower -decreasing] {
        foreach column [lsort -integer $direction [dict keys $half]] {
            lassign [branch_order [dict get $half $column] $previous] groups previous
            foreach group $groups {
                set path [walk $group $x $y]
                lappend order {*}$path
                lassign [lindex $path end] x y
            }
        }
    }
    lappend order [lindex $units end]
    if {[llength $order] != [llength $units]} {
        error "scan_reorder: chain $chain lost units in the ordering"
    }

    # Stitching
    # Every SI pin leaves its old net first, so that the repeaters that only
    # served the old order can go.
    foreach unit $units {
        set scan_input [[lindex $unit 5 0] findITerm SI]
        set net [$scan_input getNet]
        $scan_input disconnect
        if {$net ne "NULL" && $net ne $head} {
            remove_dangling $net
        }
    }
    set previous_unit ""
    set position 0
    set source "scan_in\[$chain\]"
    foreach unit $order {
        set flop [lindex $unit 5 0]
        if {$previous_unit eq ""} {
            [$flop findITerm SI] connect $head
        } else {
            set last [lindex $previous_unit 5 end]
            set output [[$last findITerm QN] getNet]
            if {[lindex $unit 3] ne [lindex $previous_unit 3]} {
                incr branch_hops
            } elseif {[lindex $unit 2] ne [lindex $previous_unit 2]} {
                incr leaf_hops
            }

            # Lockup latch
            # A hop to another branch whose clock arrives more than
            # $lockup_skew ps later at SS gets a latch that is open while the
            # launching flop's clock is low. The capturing flop then sees the
            # new bit half a shift cycle later, so no hold buffer is needed.
            if {[lindex $unit 3] ne [lindex $previous_unit 3] &&
                [lindex $unit 4] - [clock_arrival $last] > $lockup_skew} {
                set name scan_lockup_${chain}_$lockups
                set latch [odb::dbInst_create $block $lockup_master $name]
                set latched [odb::dbNet_create $block ${name}_q]
                [$latch findITerm D] connect $output
                [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
                [$latch findITerm Q] connect $latched
                [$latch findITerm VDD] connect $power
                [$latch findITerm VSS] connect $ground
                lassign [$last getLocation] latch_x latch_y
                $latch setLocation $latch_x $latch_y
                $latch setPlacementStatus PLACED
                puts $handle "$chain - $name $source"
                set source $name
                set output $latched
                incr lockups
            }
            [$flop findITerm SI] connect $output
        }
        foreach stage [lindex $unit 5] {
            puts $handle "$chain $position [$stage getName] $source"
            set source [$stage getName]
            incr position
        }
        set previous_unit $unit
    }
    lappend lengths $position

    set last [lindex $previous_unit 5 end]
    set old_tail_net [$tail getNet]
    $tail disconnect
    $tail connect [[$last findITerm QN] getNet]
    if {$old_tail_net ne "NULL"} {
        remove_dangling $old_tail_net
    }
    puts $handle "$chain $position scan_out\[$chain\] $source"
}
close $handle
puts "scan_reorder: $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
    $branch_hops hops between branches, $leaf_hops between leaves of one branch, $lockups lockup latches"
