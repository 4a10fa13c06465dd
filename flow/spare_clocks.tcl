# Spare flop clocks around the tree builder
# spare_clock_step detach takes the spare flops off clk_core, so that the
# tree builder neither clusters them nor adds leaves for them. attach joins
# each to the clock net of its nearest register, gated or free-running, so
# that it costs clock power only when that branch runs, and only then sets
# dont_touch, which on a flop stops the tree builder (ODB-0370).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
        lappend spare_flops $inst
    }
}
if {[llength $spare_flops] == 0} {
    error "spare_clocks: no spare flops"
}

proc spare_centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Free-running: no clock gate between the net and the clk_core pin
proc spare_free_running {net} {
    global free_running
    set start [$net getName]
    if {[dict exists $free_running $start]} {
        return [dict get $free_running $start]
    }
    set result 0
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            set result 1
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    dict set free_running $start $result
    return $result
}

if {$spare_clock_step eq "detach"} {
    foreach inst $spare_flops {
        [$inst findITerm CLK] disconnect
    }
    puts "spare_clocks: [llength $spare_flops] spare flops off clk_core for the tree"
} else {
    set registers {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} {
            lappend registers [list $inst $net {*}[spare_centre $inst]]
        }
    }
    set free_running {}
    set free 0
    set farthest 0.0
    foreach flop $spare_flops {
        lassign [spare_centre $flop] x y
        set best {}
        foreach register $registers {
            lassign $register inst net rx ry
            set distance [expr {hypot($rx - $x, $ry - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
        set net [lindex $best 1]
        [$flop findITerm CLK] connect $net
        $flop setDoNotTouch 1
        if {[spare_free_running $net]} {
            incr free
        }
        set farthest [expr {max($farthest, [lindex $best 0])}]
    }
    puts [format "spare_clocks: %d spare flops on leaf nets, %d free-running, %d gated, farthest register %.1f um" \
        [llength $spare_flops] $free [expr {[llength $spare_flops] - $free}] $farthest]
}
