# Port registers onto leaves near their mean arrival
# Sourced by cts.tcl once the tree is built and the constraints are read
# again. The tree leaves some port registers outside the band around the
# port registers' mean arrival. A free register moves to a leaf of the main
# tree that arrives near the mean. A register behind a clock gate cannot
# change its gate, so the gate itself moves to a leaf that shifts its whole
# group by the group's mean miss.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc mean_of {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

# Tree root above a clock net, through the tree's own buffers
proc tree_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Port registers
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match rst_* [get_full_name $port]]} {
        lappend inputs $port
    }
}
set port_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]]} {
        dict set port_pins [get_full_name $cell] [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match SDFH* [get_property $cell ref_name]]} {
        dict set port_pins [get_full_name $cell] $pin
    }
}

# Clock pins of the tree's sinks, by the net that clocks them
set sinks {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == CLK"] {
    dict lappend sinks [[sta::sta_to_db_net [get_nets -of_objects $pin]] getId] $pin
}
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict lappend sinks [[sta::sta_to_db_net $net] getId] $pin
    set output [[sta::sta_to_db_inst $cell] findITerm GCLK]
    if {[$output getNet] ne "NULL"} {
        dict set gates [[$output getNet] getName] $pin
    }
}

# Leaves of each tree, with the arrival at their first sink
set leaves {}
foreach net [$block getNets] {
    if {![dict exists $sinks [$net getId]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clkbuf|delaybuf)} [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] x y
    set time [clock_arrival [lindex [dict get $sinks [$net getId]] 0]]
    dict lappend leaves [[tree_root $net] getName] [list $net $time $x $y]
}

# The nearest leaf of a tree that arrives within the tolerance of a time
proc nearest_leaf {root time x y reach} {
    global leaves dbu port_skew_band port_skew_loads added
    set best ""
    set best_distance 0
    if {![dict exists $leaves $root]} {
        return ""
    }
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net leaf_time leaf_x leaf_y
        if {abs($leaf_time - $time) > $port_skew_band / 2.0} continue
        if {[dict exists $added [$net getId]] && [dict get $added [$net getId]] >= $port_skew_loads} continue
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
        if {$distance > $reach} continue
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc move_sink {pin net miss} {
    global added
    dict incr added [$net getId]
    set iterm [sta::sta_to_db_pin $pin]
    puts [format "port_skew: %s, %+.1f ps, from %s to %s" [get_full_name $pin] $miss \
        [[$iterm getNet] getName] [$net getName]]
    $iterm disconnect
    $iterm connect $net
}

# Misses against each clock's mean
set times {}
dict for {name pin} $port_pins {
    dict lappend times [get_full_name [get_property $pin clocks]] [clock_arrival $pin]
}
set means {}
dict for {clock values} $times {
    dict set means $clock [mean_of $values]
    puts [format "port_skew: %s, %d port registers, mean %.1f, from %.1f to %.1f" $clock [llength $values] \
        [dict get $means $clock] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set free {}
set group_misses {}
dict for {name pin} $port_pins {
    set miss [expr {[clock_arrival $pin] - [dict get $means [get_full_name [get_property $pin clocks]]]}]
    set root [[tree_root [[sta::sta_to_db_pin $pin] getNet]] getName]
    if {[dict exists $gates $root]} {
        dict lappend group_misses $root $miss
    } elseif {abs($miss) > $port_skew_band} {
        lappend free [list $pin $root $miss]
    }
}

# Moves
# A leaf takes only a few new sinks, since each one slows all of its own.
set added {}
set moved 0
set left 0
foreach entry $free {
    lassign $entry pin root miss
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set leaf [nearest_leaf $root [expr {[clock_arrival $pin] - $miss}] $x $y $port_skew_reach]
    if {$leaf eq ""} {
        puts [format "port_skew: %s misses by %.1f, no leaf" [get_full_name $pin] $miss]
        incr left
        continue
    }
    move_sink $pin $leaf $miss
    incr moved
}
dict for {root misses} $group_misses {
    set miss [mean_of $misses]
    if {abs($miss) <= $port_skew_band} continue
    set pin [dict get $gates $root]
    set gate_root [[tree_root [[sta::sta_to_db_pin $pin] getNet]] getName]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set leaf [nearest_leaf $gate_root [expr {[clock_arrival $pin] - $miss}] $x $y $port_skew_gate_reach]
    if {$leaf eq ""} {
        puts [format "port_skew: gate %s, %d port registers, misses by %.1f, no leaf" \
            [get_full_name $pin] [llength $misses] $miss]
        incr left
        continue
    }
    move_sink $pin $leaf $miss
    incr moved
}
puts "port_skew: $moved registers and gates moved, $left left outside $port_skew_band ps"
