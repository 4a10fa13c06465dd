# Port registers onto leaves near their mean arrival
# Sourced by cts.tcl once the tree is built and the constraints are read
# again. The tree leaves a few port registers outside the band around the
# port registers' mean arrival. Each of those moves to the nearest leaf of
# its own gate's tree whose registers arrive near the mean, so that no
# register changes its gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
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
set outputs [all_outputs]
set port_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]]} {
        dict set port_pins [get_full_name $cell] [get_pins -of_objects $cell -filter "name == CLK"]
    }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match SDFH* [get_property $cell ref_name]]} {
        dict set port_pins [get_full_name $cell] $pin
    }
}

# Mean arrival for each clock
set times {}
dict for {name pin} $port_pins {
    dict lappend times [get_full_name [get_property $pin clocks]] [clock_arrival $pin]
}
set means {}
dict for {clock values} $times {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    dict set means $clock [expr {$sum / [llength $values]}]
    puts [format "port_skew: %s, %d port registers, mean %.1f, from %.1f to %.1f" $clock [llength $values] \
        [dict get $means $clock] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Leaves: nets of the tree that clock registers, with their arrival
set seen {}
set leaves {}
foreach pin [all_registers -clock_pins] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clkbuf|delaybuf)} [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] x y
    dict lappend leaves [[tree_root $net] getName] [list $net [clock_arrival $pin] $x $y]
}

# Moves
set band $port_skew_band
set moved 0
set left 0
dict for {name pin} $port_pins {
    set clock [get_full_name [get_property $pin clocks]]
    set mean [dict get $means $clock]
    set time [clock_arrival $pin]
    if {abs($time - $mean) <= $band} continue
    set iterm [sta::sta_to_db_pin $pin]
    set root [[tree_root [$iterm getNet]] getName]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf [expr {[dict exists $leaves $root] ? [dict get $leaves $root] : {}}] {
        lassign $leaf net leaf_time leaf_x leaf_y
        if {abs($leaf_time - $mean) > $band / 2.0} continue
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
        if {$distance > $port_skew_reach} continue
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts [format "port_skew: %s at %.1f has no leaf near the mean" $name $time]
        incr left
        continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
}
puts "port_skew: $moved port registers moved, $left left outside $band ps"
