# Spare cells after global placement
# Sites come from a grid over the core, each moved onto the placed cells of
# its square and off the macros, and more sites are added until every cell
# lies within $spare_site_reach um of one. The spares are put down as a
# compact group at each site and legalized with the rest at detailed
# placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Keep-outs
set spare_clearance [expr {$macro_halo + 1.0}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list \
        [expr {[$box xMin] / double($dbu) - $spare_clearance}] \
        [expr {[$box yMin] / double($dbu) - $spare_clearance}] \
        [expr {[$box xMax] / double($dbu) + $spare_clearance}] \
        [expr {[$box yMax] / double($dbu) + $spare_clearance}]]
}

proc spare_blocked {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return {}
}

# Nearest point clear of every keep-out, inside the core
proc spare_clear {x y} {
    global core_x0 core_y0 core_x1 core_y1
    set margin 1.5
    for {set pass 0} {$pass < 4} {incr pass} {
        set x [expr {min(max($x, $core_x0 + $margin), $core_x1 - $margin)}]
        set y [expr {min(max($y, $core_y0 + $margin), $core_y1 - $margin)}]
        set box [spare_blocked $x $y]
        if {$box eq ""} {
            return [list $x $y]
        }
        lassign $box x0 y0 x1 y1
        set best {}
        foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $candidate cx cy
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $cx $cy]
            }
        }
        lassign $best distance x y
    }
    return {}
}

# Placed cells
set cells {}
set unit_registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend cells [list $x $y]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        set name [$inst getName]
        foreach unit $spare_units {
            if {[string match $unit $name]} {
                dict lappend unit_registers $unit [list $x $y]
            }
        }
    }
}
puts "spares: [llength $cells] placed cells"

# Grid sites
# A square's centre serves where it is clear of the macros, and otherwise
# the centre of the square's placed cells, moved clear.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set column_width [expr {($core_x1 - $core_x0) / $columns}]
set row_height [expr {($core_y1 - $core_y0) / $rows}]
set squares {}
foreach cell $cells {
    lassign $cell x y
    set column [expr {min(int(($x - $core_x0) / $column_width), $columns - 1)}]
    set row [expr {min(int(($y - $core_y0) / $row_height), $rows - 1)}]
    dict lappend squares "$column $row" $cell
}
set sites {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $squares "$column $row"]} continue
        set centre_x [expr {$core_x0 + ($column + 0.5) * $column_width}]
        set centre_y [expr {$core_y0 + ($row + 0.5) * $row_height}]
        if {[spare_blocked $centre_x $centre_y] eq ""} {
            lappend sites [list $centre_x $centre_y]
            continue
        }
        set members [dict get $squares "$column $row"]
        set sum_x 0.0
        set sum_y 0.0
        foreach cell $members {
            set sum_x [expr {$sum_x + [lindex $cell 0]}]
            set sum_y [expr {$sum_y + [lindex $cell 1]}]
        }
        set site [spare_clear [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        if {$site ne ""} {
            lappend sites $site
        }
    }
}
puts "spares: [llength $sites] sites from a grid of $columns x $rows"

# Gaps
# A cell out of reach seeds a new site at the centre of the uncovered cells
# around it, or at the cell itself where that centre lands out of reach.
proc spare_uncovered {cells sites reach} {
    set uncovered {}
    foreach cell $cells {
        lassign $cell x y
        set covered 0
        foreach site $sites {
            lassign $site sx sy
            if {hypot($sx - $x, $sy - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend uncovered $cell
        }
    }
    return [lsort -real -index 1 [lsort -real -index 0 $uncovered]]
}

set uncovered [spare_uncovered $cells $sites $spare_site_reach]
set grid_sites [llength $sites]
while {[llength $uncovered]} {
    lassign [lindex $uncovered 0] seed_x seed_y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach cell $uncovered {
        lassign $cell x y
        if {hypot($x - $seed_x, $y - $seed_y) <= $spare_site_reach} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    set site [spare_clear [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {$site eq "" || hypot([lindex $site 0] - $seed_x, [lindex $site 1] - $seed_y) > $spare_site_reach} {
        set site [list $seed_x $seed_y]
    }
    lappend sites $site
    set uncovered [spare_uncovered $uncovered [list $site] $spare_site_reach]
}
puts "spares: [expr {[llength $sites] - $grid_sites}] sites added for cells out of reach"

# Mix of each site
# A site whose reach holds a tenth of the registers of one of the units that
# late fixes most often touch gets the extra mix as well.
proc spare_extended {site} {
    global unit_registers spare_site_reach spare_unit_share
    lassign $site sx sy
    dict for {unit registers} $unit_registers {
        set near 0
        foreach register $registers {
            lassign $register x y
            if {hypot($x - $sx, $y - $sy) <= $spare_site_reach} {
                incr near
            }
        }
        if {$near >= max(1, int(ceil($spare_unit_share * [llength $registers])))} {
            return 1
        }
    }
    return 0
}

# Cells
set tech_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$tech_site getWidth] / double($dbu)}]
set row_pitch [expr {[$tech_site getHeight] / double($dbu)}]
set clock_net [[$block findBTerm clk_core] getNet]
set loop_master [[ord::get_db] findMaster $spare_loop]
set spare_insts {}
set spare_nets {}
set spare_count 0
set extended_count 0
set index 0
foreach site $sites {
    set cluster [format "spare_c%02d" $index]
    incr index
    set mix $spare_base
    if {[spare_extended $site]} {
        set mix [concat $mix $spare_extra]
        incr extended_count
    }

    set tie_master [[ord::get_db] findMaster $spare_tie]
    set tie [odb::dbInst_create $block $tie_master ${cluster}_tielo]
    set tie_net [odb::dbNet_create $block ${cluster}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]

    set numbers {}
    foreach {master_name kind count} $mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
            dict set numbers $kind [expr {$number + 1}]
            set inst [odb::dbInst_create $block $master ${cluster}_${kind}_$number]
            lappend members $inst
            if {$kind eq "dff"} {
                # A tied data pin is an unconstrained endpoint, which the
                # constraint checks refuse. An inverter from QN back to D
                # holds the flop's state instead, a timed path that never
                # switches.
                set loop [odb::dbInst_create $block $loop_master ${cluster}_loop_$number]
                set state [odb::dbNet_create $block ${cluster}_dff_${number}_state]
                set hold [odb::dbNet_create $block ${cluster}_dff_${number}_hold]
                [$inst findITerm QN] connect $state
                [$loop findITerm A] connect $state
                [$loop findITerm Y] connect $hold
                [$inst findITerm D] connect $hold
                [$inst findITerm CLK] connect $clock_net
                lappend members $loop
                lappend spare_nets $state $hold
                continue
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
        }
    }

    # Three rows of about equal width, centred on the site
    set row_cells {{} {} {}}
    set row_widths {0.0 0.0 0.0}
    foreach inst $members {
        set shortest 0
        for {set row 1} {$row < 3} {incr row} {
            if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} {
                set shortest $row
            }
        }
        lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $inst]]
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        lset row_widths $shortest [expr {[lindex $row_widths $shortest] + $width}]
    }
    lassign $site sx sy
    set base_row [expr {round(($sy - $core_y0) / $row_pitch) - 1}]
    for {set row 0} {$row < 3} {incr row} {
        set x [expr {$sx - [lindex $row_widths $row] / 2.0}]
        set y [expr {$core_y0 + ($base_row + $row) * $row_pitch}]
        foreach inst [lindex $row_cells $row] {
            set column [expr {round(($x - $core_x0) / $site_width)}]
            $inst setLocation [expr {round(($core_x0 + $column * $site_width) * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
        }
    }

    lappend spare_nets $tie_net
    lappend spare_insts {*}$members
    incr spare_count [llength $members]
}
puts "spares: [llength $sites] clusters, $extended_count with the extra mix, $spare_count cells"

# Protection
# Supplies first, because global_connect skips a dont_touch cell. Flops stay
# free of dont_touch until the clock tree has put them on a leaf
# (flow/spare_clocks.tcl).
global_connect
foreach inst $spare_insts {
    if {![string match DFF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
