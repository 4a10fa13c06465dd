# Abstract and timing views of the hand-off as a macro in a one-instance top (OpenROAD)
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
source $::env(PLATFORM_TCL)
set failures 0
proc fail {message} {
    puts "handoff: FAIL $message"
    incr ::failures
}

# Kit views
# A session of one corner also reads the kit's cells at that corner, for the
# drivers that the delivered SDC puts on the inputs.
set corners $::env(HANDOFF_CORNERS)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {[llength $corners] == 1} {
    foreach lib $libs($corners) {
        read_liberty $lib
    }
}
puts "handoff: views from here"

# Ports of the netlist
# The top is written from the netlist's own declarations, so the abstract and
# the timing views are held to the netlist's ports.
set netlist_ports {}
set declarations {}
set handle [open $views/mailbox_engine.v]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(wire|[A-Za-z_0-9]+_ASAP7_|endmodule)} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} continue
    lappend declarations [list $direction $high $low $name]
    if {$high eq ""} {
        dict set netlist_ports $name $direction
        continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set netlist_ports "$name\[$bit\]" $direction
    }
}
close $handle
puts "handoff: netlist ports [dict size $netlist_ports] in [llength $declarations] declarations"
if {[dict size $netlist_ports] == 0} {
    fail "no port declaration found in mailbox_engine.v"
}

set top_file $work/handoff_top.v
set handle [open $top_file w]
puts $handle "module handoff_top ("
puts $handle "  [join [lmap declaration $declarations {lindex $declaration 3}] ",\n  "]"
puts $handle ");"
foreach declaration $declarations {
    lassign $declaration direction high low name
    puts $handle "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
}
puts $handle "  mailbox_engine u_block ("
puts $handle "    [join [lmap declaration $declarations {format ".%s(%s)" [lindex $declaration 3] [lindex $declaration 3]}] ",\n    "]"
puts $handle "  );"
puts $handle "endmodule"
close $handle

# Abstract
read_lef $views/mailbox_engine.lef
set master [[ord::get_db] findMaster mailbox_engine]
if {$master eq "NULL"} {
    error "handoff: mailbox_engine.lef defines no macro mailbox_engine"
}
if {![$master isBlock]} {
    fail "mailbox_engine.lef: the macro is not of class BLOCK"
}
set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($unit)}]
set height [expr {[$master getHeight] / double($unit)}]
puts "handoff: abstract [format %.3f $width] x [format %.3f $height] um"

set lef_ports {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    dict set lef_ports $name [string tolower [$mterm getIoType]]
    if {[llength [$mterm getMPins]] == 0} {
        fail "mailbox_engine.lef: pin $name has no shape"
    }
}
if {[lsort $supplies] ne {VDD VSS}} {
    fail "mailbox_engine.lef: supply pins are {$supplies}, expected VDD and VSS"
}
set obstructions [llength [$master getObstructions]]
puts "handoff: abstract pins [dict size $lef_ports], supplies [llength $supplies], obstructions $obstructions"
if {$obstructions == 0} {
    fail "mailbox_engine.lef: no obstruction"
}

# Pin sides and layers
# Coherent port on the north edge, streams on the south, everything else on
# the west (the integration notes, section Outline and pins).
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[string match coh_* $name]} {
        set side north
    } elseif {[string match rx_* $name] || [string match tx_* $name]} {
        set side south
    } else {
        set side west
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M4 M5 M6 M7}} {
                fail "mailbox_engine.lef: pin $name on $layer"
            }
            set on_side [dict create \
                north [expr {[$box yMax] == [$master getHeight]}] \
                south [expr {[$box yMin] == 0}] \
                west [expr {[$box xMin] == 0}]]
            if {![dict get $on_side $side]} {
                fail "mailbox_engine.lef: pin $name is not on the $side edge"
            }
        }
    }
}

# Timing views
# With one corner the session also times the top against the budgets. With
# several, a port's slack would be the worst over the corners.
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $views/mailbox_engine_$corner.lib
    }
} else {
    read_liberty $views/mailbox_engine_$corners.lib
}

foreach corner $corners {
    set cell [lindex [get_lib_cells mailbox_engine_$corner/mailbox_engine] 0]
    set lib_ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set lib_ports [$member name] [get_property $member direction]
            }
            $members finish
        } else {
            dict set lib_ports [$port name] [get_property $port direction]
        }
    }
    $iterator finish
    puts "handoff: timing view $corner ports [dict size $lib_ports]"
    dict set view_ports $corner $lib_ports
}

# The same ports everywhere
# The timing views list VDD and VSS as plain pins without arcs, which the
# netlist without supplies does not have.
proc compare_ports {what ports} {
    foreach name [dict keys $::netlist_ports] {
        if {![dict exists $ports $name]} {
            fail "$what: port $name of the netlist is missing"
        } elseif {[dict get $ports $name] ne [dict get $::netlist_ports $name]} {
            fail "$what: port $name is [dict get $ports $name], the netlist has [dict get $::netlist_ports $name]"
        }
    }
    foreach name [dict keys $ports] {
        if {![dict exists $::netlist_ports $name] && $name ni $::supplies} {
            fail "$what: port $name is not in the netlist"
        }
    }
}
compare_ports mailbox_engine.lef $lef_ports
foreach corner $corners {
    compare_ports mailbox_engine_$corner.lib [dict get $view_ports $corner]
}

# One-instance top
read_verilog $top_file
link_design handoff_top
set block [ord::get_db_block]
set inst [$block findInst u_block]
if {$inst eq "NULL" || [[$inst getMaster] getName] ne "mailbox_engine"} {
    error "handoff: the top holds no mailbox_engine instance"
}
set margin 10
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] -site asap7sc7p5t
place_inst -name u_block -location [list $margin $margin] -orientation R0 -status FIRM
set box [$inst getBBox]
puts "handoff: placed at [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}],\
    [expr {[$box getDX] / double($unit)}] x [expr {[$box getDY] / double($unit)}] um"
set unconnected 0
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
        incr unconnected
    }
}
if {$unconnected} {
    fail "top: $unconnected pins of u_block are unconnected"
}

if {[llength $corners] > 1} {
    puts "handoff: macro check [expr {$failures ? "FAIL" : "PASS"}] ($failures failures)"
    exit [expr {$failures ? 1 : 0}]
}

# Budgets
# Each line of the budgets file is {pattern input_max_ns output_max_ns}, the
# func entries of [[timing.port]], and the port's first match binds. The
# netlist session wrote the SDC's delays, the reference registers' clock
# arrival and each port's slack on the netlist at this corner
# (tests/handoff/sta.tcl). It is the session whose SDC has no drivers
# (tests/handoff_check.sh, check_ideal_edges), because the view is written
# from ideal edges and its arcs cannot follow a driver's slew. The slow view
# is timed for setup, the fast view for hold.
set budgets {}
set handle [open $::env(HANDOFF_BUDGETS)]
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    lappend budgets $line
}
close $handle

set corner $corners
set hold [expr {$corner eq "FF"}]
set netlist_slack {}
set sdc_delay {}
set reference_arrival {}
set clock_period {}
set clock_uncertainty {}
set hold_uncertainty {}
set handle [open $work/ideal_edges/ports_func_$corner.txt]
while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
        port {
            lassign $line - name direction slack_max slack_min reaches
            set slack [expr {$hold ? $slack_min : $slack_max}]
            set timed [expr {$direction eq "input" ? $reaches ne "-" && $reaches > 0 : abs($slack) < 1e29}]
            if {$hold} {
                set timed [expr {$timed && abs($slack) < 1e29}]
            }
            dict set netlist_slack $name [list $timed $slack]
        }
        delay {
            lassign $line - command port side value clock reference
            dict set sdc_delay $command,$port,$side [list $value $clock $reference]
        }
        reference {
            dict set reference_arrival [lindex $line 1] [lrange $line 2 3]
        }
        clock {
            dict set clock_period [lindex $line 1] [lindex $line 2]
        }
        uncertainty {
            dict set clock_uncertainty [lindex $line 1] [lindex $line 2]
        }
        hold_uncertainty {
            dict set hold_uncertainty [lindex $line 1] [lindex $line 2]
        }
        default {
            error "handoff: unparsed line of ideal_edges/ports_func_$corner.txt: $line"
        }
    }
}
close $handle

# Port timing of the slow view against the budgets
# The top's clk_core is ideal at the block's pin, and the view's arcs carry
# the block's own clock insertion. The outside counts its budget from the
# reference register of the port's clock in the SDC (the mean arrival), so at
# the top an input arrives at L + D and an output is required by T + L - D,
# with L that register's clock arrival at SS (late for inputs, early for
# outputs), D the SDC's delay and T the period of the port's clock. With the
# setup uncertainty U, an input must meet L + D + setup <= T - U and an output
# clock-to-output <= T + L - D - U at the budgeted load. clk_cfg ports have
# two clk_core cycles, which the top gives as a multicycle path.
#
# Hold of the fast view
# An input arrives at L + Dmin and an output must not change before L - Dmin,
# with L the reference register's early arrival at FF, which is where the
# netlist's own hold paths take it, and Dmin the SDC's -min delay. Hold has
# no budget, so only the comparison with the netlist below counts.
set core_period [dict get $clock_period clk_core]
set core_uncertainty [dict get [expr {$hold ? $hold_uncertainty : $clock_uncertainty}] clk_core]
create_clock -name clk_core -period $core_period [get_ports clk_core]
# With an ideal clock OpenSTA takes the view's clock insertion
# (min_clock_tree_path and max_clock_tree_path) back out of every arc, as a
# clock tree inside an ideal clock. A propagated clock keeps it.
set_propagated_clock [get_clocks clk_core]
set_clock_uncertainty [expr {$hold ? "-hold" : "-setup"}] $core_uncertainty [get_clocks clk_core]
set_input_transition 0 [all_inputs]
set_load $::env(HANDOFF_LOAD_FF) [all_outputs]

set checked {}
foreach name [dict keys $netlist_ports] {
    set direction [dict get $netlist_ports $name]
    set budget ""
    foreach entry $budgets {
        lassign $entry pattern input_max output_max
        if {[string match $pattern $name]} {
            set budget [expr {$direction eq "input" ? $input_max : $output_max}]
            break
        }
    }
    if {$budget eq ""} continue
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    set side [expr {$hold ? "-min" : "-max"}]
    if {![dict exists $sdc_delay $command,$name,$side]} {
        fail "$name: budget of $budget ns but no $command $side in mailbox_engine_func_$corner.sdc"
        continue
    }
    lassign [dict get $sdc_delay $command,$name,$side] value clock reference
    if {!$hold && $value < 1000.0 * $budget - 0.001} {
        fail "$name: $command -max $value ps in the SDC is under the budget of $budget ns"
    }
    if {$reference eq ""} {
        fail "$name: $command has no reference register in the SDC"
        continue
    }
    lassign [dict get $reference_arrival $reference] late early
    set port [get_ports $name]
    if {$hold} {
        set extra [expr {[dict get $hold_uncertainty $clock] - $core_uncertainty}]
        if {$direction eq "input"} {
            set_input_delay -min -clock clk_core [expr {$early + $value - $extra}] $port
        } else {
            set_output_delay -min -clock clk_core [expr {$value - $early - $extra}] $port
        }
        lappend checked [list $name $direction $clock $budget $value]
        continue
    }
    set period [dict get $clock_period $clock]
    set cycles [expr {round($period / $core_period)}]
    if {abs($cycles * $core_period - $period) > 0.001} {
        error "handoff: clock $clock is no whole multiple of clk_core"
    }
    set extra [expr {[dict get $clock_uncertainty $clock] - $core_uncertainty}]
    if {$direction eq "input"} {
        set_input_delay -clock clk_core [expr {$late + $value + $extra}] $port
        if {$cycles > 1} {
            set_multicycle_path -setup $cycles -from $port
        }
    } else {
        set_output_delay -clock clk_core [expr {$value - $early + $extra}] $port
        if {$cycles > 1} {
            set_multicycle_path -setup $cycles -to $port
        }
    }
    lappend checked [list $name $direction $clock $budget $value]
}
puts "handoff: ports with a budget [llength $checked]"

# The view against the netlist
# A view must not promise more than the netlist gives with its parasitics at
# the same port. A view that is more optimistic than the netlist by over half
# a picosecond (the reports' rounding) fails, and a more pessimistic one only
# shows in the table.
set infinite 1e29
set rounding 0.5
set check [expr {$hold ? "hold" : "setup"}]
set dump [open $work/ports_view_$corner.txt w]
set worst {}
set optimistic {}
set missed {}
set untimed 0
foreach entry $checked {
    lassign $entry name direction clock budget value
    set view_slack [get_property [get_ports $name] [expr {$hold ? "slack_min" : "slack_max"}]]
    lassign [dict get $netlist_slack $name] netlist_timed reference_slack
    set view_timed [expr {abs($view_slack) < $infinite}]
    puts $dump [list $name $direction $view_slack $reference_slack]
    if {$view_timed != $netlist_timed} {
        fail "$name: [expr {$view_timed ? "timed" : "untimed"}] for $check in the view,\
            [expr {$netlist_timed ? "timed" : "untimed"}] on the netlist"
        continue
    }
    if {!$view_timed} {
        incr untimed
        continue
    }
    set group "[regsub {_.*} $name {}] $direction"
    if {![dict exists $worst $group] || $view_slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $view_slack $name $reference_slack]
    }
    if {$view_slack < 0} {
        lappend missed [list $view_slack $name]
    }
    set excess [expr {$view_slack - $reference_slack}]
    if {$excess > $rounding} {
        dict lappend optimistic $group [list $excess $name]
    }
}
close $dump

puts "handoff: [expr {[llength $checked] - $untimed}] ports timed for $check, $untimed untimed in both the view and the netlist"
puts [format "handoff: %-12s %-24s %10s %12s" "$check $corner" "worst port" "view (ps)" "netlist (ps)"]
foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] slack name reference_slack
    puts [format "handoff: %-12s %-24s %10.1f %12.1f" $group $name $slack $reference_slack]
}

foreach miss [lrange [lsort -real -index 0 $missed] 0 4] {
    lassign $miss slack name
    puts "handoff: $name misses its [expr {$hold ? "hold" : "budget"}] by [format %.1f [expr {-$slack}]] ps in the $corner view[expr {$hold ? " with ideal edges" : ""}]"
}
if {[llength $missed] && !$hold} {
    fail "[llength $missed] ports miss their budgets in the slow view"
}
foreach group [lsort [dict keys $optimistic]] {
    set ports [lsort -real -decreasing -index 0 [dict get $optimistic $group]]
    lassign [lindex $ports 0] excess name
    if {$hold} {
        fail "$group: the view's hold is more optimistic than the netlist at [llength $ports] ports,\
            by up to [format %.1f $excess] ps ($name)"
    } else {
        fail "$group: the view is more optimistic than the netlist at [llength $ports] ports,\
            by up to [format %.1f $excess] ps ($name)"
    }
}

# Input hold with the drivers of the delivered SDC
# The comparison above holds the view to the netlist with ideal edges, the
# frame in which the view is written. The fast view is then timed again with
# the SDC's drivers and loads in front of the data pins, as an integrator
# who reads that SDC will, and every input must meet hold. The clock comes
# from the top's own tree, so clk_core takes no driver here.
if {$hold} {
    set handle [open $views/mailbox_engine_func_$corner.sdc]
    set port_lines [lsearch -all -inline -regexp [split [read $handle] "\n"] {^(set_driving_cell|set_load) }]
    set port_lines [lsearch -all -inline -not -regexp $port_lines {^set_driving_cell .* \[get_ports \{clk_core\}\]$}]
    close $handle
    set port_sdc $work/drivers_func_$corner.sdc
    set handle [open $port_sdc w]
    puts $handle [join $port_lines "\n"]
    close $handle
    read_sdc $port_sdc
    set_load $::env(HANDOFF_LOAD_FF) [all_outputs]
    set driven [llength [lsearch -all -regexp $port_lines {^set_driving_cell }]]
    puts "handoff: drivers of mailbox_engine_func_$corner.sdc on $driven of [llength [all_inputs -no_clocks]] data inputs"
    set driven_worst {}
    set driven_missed {}
    foreach entry $checked {
        lassign $entry name direction
        if {$direction ne "input"} continue
        set slack [get_property [get_ports $name] slack_min]
        if {abs($slack) > $infinite} continue
        set group [regsub {_.*} $name {}]
        if {![dict exists $driven_worst $group] || $slack < [lindex [dict get $driven_worst $group] 0]} {
            dict set driven_worst $group [list $slack $name]
        }
        if {$slack < 0} {
            lappend driven_missed [list $slack $name]
        }
    }
    foreach group [lsort [dict keys $driven_worst]] {
        lassign [dict get $driven_worst $group] slack name
        puts [format "handoff: hold FF with drivers, %-4s inputs worst %+.2f ps at %s" $group $slack $name]
    }
    foreach miss [lrange [lsort -real -index 0 $driven_missed] 0 4] {
        lassign $miss slack name
        puts "handoff: $name misses its hold by [format %.2f [expr {-$slack}]] ps in the FF view with the SDC's driver"
    }
    if {[llength $driven_missed]} {
        fail "[llength $driven_missed] inputs miss hold in the fast view with the SDC's drivers"
    }
}

puts "handoff: macro check [expr {$failures ? "FAIL" : "PASS"}] ($failures failures)"
if {$failures} {
    exit 1
}
