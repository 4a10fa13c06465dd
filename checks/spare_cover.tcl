# Spare cells: mix, reach, share and protection
# Fails on a cluster short of a kind of the base mix, on a placed cell
# farther than $spare_reach um from every spare of some complete cluster, and
# once the tree is built on a spare share outside 1% to 2% of the placed
# cells and on a spare flop without dont_touch. SPARE_DROP names clusters (a glob on
# spare_cNN) that the check deletes first, for its own test.
source $::env(FLOW_SETTINGS)
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "spare_cover: $message"
}

if {[info exists ::env(SPARE_DROP)]} {
    set dropped 0
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_c\d+)_} [$inst getName] match cluster] && [string match $::env(SPARE_DROP) $cluster]} {
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 0
                }
            }
            odb::dbInst_destroy $inst
            incr dropped
        }
    }
    puts "spare_cover: $dropped spare cells of clusters $::env(SPARE_DROP) deleted for the test"
}

# Required kinds
set required {}
foreach {master kind count} $spare_base {
    dict set required $kind [list $master [expr {[dict exists $required $kind] ? [lindex [dict get $required $kind] 1] + $count : $count}]]
}

# Spares by cluster
# A spare whose input has left its cluster's tie net is in use and does not
# count towards the mix.
set clusters {}
set spare_cells 0
set placed_cells 0
set tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set tree_built 1
        break
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr placed_cells
    set name [$inst getName]
    if {![regexp {^(spare_c\d+)_(.+)$} $name match cluster rest]} continue
    incr spare_cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend clusters $cluster [list $x $y]
    if {![$inst isDoNotTouch] && ($tree_built || ![string match DFF* [$master getName]])} {
        fail "$name has no dont_touch"
    }
    if {$rest eq "tielo"} {
        dict set tie_cells $cluster 1
        continue
    }
    if {![regexp {^(.+)_\d+$} $rest match kind]} {
        fail "$name is not named spare_cNN_KIND_N"
        continue
    }
    if {$kind eq "loop"} continue
    set in_use 0
    if {$kind eq "dff"} {
        # A free spare flop holds its state through its own loop inverter.
        set number [lindex [split $rest _] end]
        set hold [[$inst findITerm D] getNet]
        if {$hold eq "NULL" || [$hold getName] ne "${cluster}_dff_${number}_hold"} {
            set in_use 1
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            fail "$name has no clock"
        }
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ne "${cluster}_tie_lo"} {
                    set in_use 1
                }
            }
        }
    }
    if {!$in_use} {
        dict incr available "$cluster $kind"
    }
}
if {$spare_cells == 0} {
    fail "no spare cells"
}

# Complete clusters
set complete {}
dict for {cluster points} $clusters {
    set short {}
    dict for {kind entry} $required {
        set have [expr {[dict exists $available "$cluster $kind"] ? [dict get $available "$cluster $kind"] : 0}]
        if {$have < [lindex $entry 1]} {
            lappend short "$kind $have of [lindex $entry 1]"
        }
    }
    if {![info exists tie_cells] || ![dict exists $tie_cells $cluster]} {
        lappend short "no tie cell"
    }
    if {[llength $short]} {
        fail "$cluster is short of [join $short {, }]"
        continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
    set x1 [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
    set y1 [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
    lappend complete [list $cluster $x0 $y0 $x1 $y1]
}

# Reach
# A cell's distance to a cluster is taken to the farthest corner of the box
# around the cluster's cell centres, which is never less than the distance to
# its farthest spare.
set uncovered 0
set worst 0.0
set worst_cell ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match spare_c* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest Inf
    foreach entry $complete {
        lassign $entry cluster x0 y0 x1 y1
        set distance [expr {hypot(max(abs($x - $x0), abs($x - $x1)), max(abs($y - $y0), abs($y - $y1)))}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
    if {$nearest > $spare_reach} {
        incr uncovered
    }
}
if {$uncovered} {
    fail "$uncovered placed cells farther than $spare_reach um from a complete cluster"
}

# Share
# The aim counts the final layout's cells, about a quarter more than global
# placement's, so it is judged once the tree is built.
set share [expr {$placed_cells ? 100.0 * $spare_cells / $placed_cells : 0.0}]
if {$tree_built && ($share < 1.0 || $share > 2.0)} {
    fail [format "spares are %.2f%% of placed cells, aim 1%% to 2%%" $share]
}

puts [format "spare_cover: %d clusters, %d complete, %d spare cells of %d placed (%.2f%%), farthest cell %.1f um (%s), dont_touch %s" \
    [dict size $clusters] [llength $complete] $spare_cells $placed_cells $share $worst $worst_cell \
    [expr {$tree_built ? "checked" : "checked on gates, flops get it with the tree"}]]
if {[llength $failures]} {
    error "spare_cover: FAIL, [llength $failures] findings"
}
puts "spare_cover: PASS"
