# Gate after global placement: constraints, macros and supplies
# Seen to fail on constraints without the stream output delays, on a bank
# moved into its neighbour's halo, and on resizer buffers left off the supply
# nets. A constraint naming a port that the design lacks stops the stage
# earlier, in read_constraints.
set failures {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints
if {![check_setup -verbose]} {
    lappend failures "check_setup finds unconstrained or unclocked logic"
}

# check_setup takes a port with a hold requirement alone for constrained, so
# every port on a timed path must also have a setup requirement.
set setup_free 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[get_property $port slack_max] eq "INF" && [get_property $port slack_min] ne "INF"} {
        puts "gate: [get_full_name $port] has no setup requirement"
        incr setup_free
    }
}
if {$setup_free} {
    lappend failures "$setup_free ports have no setup requirement"
}

# Macros
# Cells are not legal yet, so the macros are checked alone: fixed, inside
# the core, on the manufacturing grid and clear of each other's halo.
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo &&
            [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
            lappend failures "macro $name is inside the halo of [$other getName]"
        }
    }
    lappend macros $inst
}

# Supplies
# Cells are not on their rails until legalized, so the grid is checked on
# its own here and every supply pin by its net.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid $net: $message"
    }
}
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VDD")} {
            incr floating
        }
        if {$type eq "GROUND" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VSS")} {
            incr floating
        }
    }
}
if {$floating} {
    lappend failures "$floating supply pins are off VDD and VSS"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "gate: $failure"
    }
    error "gate: [llength $failures] failures after global placement"
}
puts "gate: constraints, macros and supplies pass"
