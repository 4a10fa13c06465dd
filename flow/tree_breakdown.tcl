# Clock tree of clk_core in segments, its cells and the slew inside it, one corner a session
source $::env(PLATFORM_TCL)

foreach name {TREE_DB TREE_SPEF SDC_FILE CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "tree_breakdown: $name is not set"
    }
}
foreach name {TREE_DB TREE_SPEF SDC_FILE} {
    if {![file readable $::env($name)]} {
        error "tree_breakdown: $name $::env($name) cannot be read"
    }
}
set corner $::env(CORNER)
if {![info exists libs($corner)]} {
    error "tree_breakdown: no corner $corner in the platform"
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $::env(TREE_DB)
set ::clock_tree_built 1
# The constraints come after the parasitics (flow/common.tcl, read_constraints).
read_spef $::env(TREE_SPEF)
read_sdc $::env(SDC_FILE)
puts "tree_breakdown: [file tail $::env(TREE_DB)], [file tail $::env(TREE_SPEF)], corner $corner"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell kinds
# Names come from the scripts that made the cells: the tree builder
# (clkbuf, delaybuf, clkload), flow/clock_slew.tcl (_split),
# flow/gate_balance.tcl (_balance), flow/clock_drivers.tcl (_macro_buffer,
# _clock_delay) and flow/tree_balance.tcl (clk_core_regs_delay). A clone of a
# split leaf keeps its driver's name in front, so _split is matched first.
# Copies of a gate (_clone, flow/gate_split.tcl) are gates like the rest.
proc cell_kind {name master} {
    if {[string match ICG* $master]} {
        return gate
    }
    foreach {pattern kind} {
        *_split* split
        *_balance* balance
        *_macro_buffer* bank_buffer
        *_clock_delay* bank_delay
        clk_core_regs_delay* branch
        clkload* dummy
        delaybuf* tree_delay
        clkbuf* tree
    } {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    return ""
}
set kind_titles {
    tree "tree buffers (clkbuf)"
    tree_delay "tree delay buffers (delaybuf)"
    split "split leaf buffers (_split)"
    dummy "dummy loads (clkload)"
    gate "clock gates (ICG)"
    balance "gate balance buffers (_balance)"
    bank_buffer "bank gate buffers (_macro_buffer)"
    bank_delay "bank delay buffers (_clock_delay)"
    branch "free branch buffers (clk_core_regs_delay)"
    lockup "lockup latches (DLL)"
}

# A tree without these is not measured. Release 1.1's tree has no bank delay
# chains and may have no free branch buffers, so any other kind that is
# missing is reported as an empty row.
set required_kinds {tree gate}

# Clock network from the clk_core pin
# Every cell met on the way must have a kind, and every kind must be found.
set root_term [$block findBTerm clk_core]
if {$root_term eq "NULL"} {
    error "tree_breakdown: no clk_core port"
}
set network {}
set sink_count 0
set copies 0
set queue [list [list [$root_term getNet] 0]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net behind_gate
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock]} {
            incr sink_count
            continue
        }
        set master_name [$master getName]
        if {[string match DLL* $master_name]} {
            dict set network $name [list lockup $inst $behind_gate]
            incr sink_count
            continue
        }
        if {[string match SDFH* $master_name]} {
            incr sink_count
            continue
        }
        set kind [cell_kind $name $master_name]
        if {$kind eq ""} {
            error "tree_breakdown: $name ($master_name) on the clock network has no kind"
        }
        dict set network $name [list $kind $inst $behind_gate]
        if {$kind eq "gate" && [regexp {_clone[0-9]+$} $name]} {
            incr copies
        }
        set output [$inst findITerm [expr {$kind eq "gate" ? "GCLK" : "Y"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$behind_gate || $kind eq "gate"}]]
        } elseif {$kind ne "dummy"} {
            error "tree_breakdown: $name ($master_name) drives nothing"
        }
    }
}
set census {}
dict for {name entry} $network {
    lassign $entry kind inst
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr census $kind,count
    if {![dict exists $census $kind,area]} {
        dict set census $kind,area 0.0
    }
    dict set census $kind,area [expr {[dict get $census $kind,area] + $area}]
}
foreach {kind title} $kind_titles {
    if {[dict exists $census $kind,count]} continue
    if {$kind in $required_kinds} {
        error "tree_breakdown: no $title on the clock network"
    }
    dict set census $kind,count 0
    dict set census $kind,area 0.0
}
if {$sink_count == 0} {
    error "tree_breakdown: no register clock pin on the clock network"
}
puts "tree_breakdown: [dict size $network] clock cells, $sink_count register and macro clock pins"

# Clock cells
puts "\nClock cells"
puts [format "%-36s %6s %10s" kind count "area um2"]
set total_count 0
set total_area 0.0
foreach {kind title} $kind_titles {
    set count [dict get $census $kind,count]
    set area [dict get $census $kind,area]
    puts [format "%-36s %6d %10.2f%s" $title $count $area [expr {$count ? "" : "  none on this tree"}]]
    if {$kind eq "gate"} {
        puts [format "  %-34s %6d" "of them, copies (_clone)" $copies]
    }
    incr total_count $count
    set total_area [expr {$total_area + $area}]
}
puts [format "%-36s %6d %10.2f" total $total_count $total_area]

# Power of the clock cells
# TREE_POWER is sign-off's table of power per instance and TREE_SUMMARY its
# report. A clock cell that is missing from the table stops the session.
proc add_power {sums key values} {
    upvar $sums table
    foreach part {internal switching leakage total} value $values {
        if {![dict exists $table $key,$part]} {
            dict set table $key,$part 0.0
        }
        dict set table $key,$part [expr {[dict get $table $key,$part] + $value}]
    }
    dict incr table $key,count
}

proc power_row {sums key title} {
    set row {}
    foreach part {internal switching leakage total} {
        lappend row [expr {[dict exists $sums $key,$part] ? [dict get $sums $key,$part] * 1e3 : 0.0}]
    }
    set count [expr {[dict exists $sums $key,count] ? [dict get $sums $key,count] : 0}]
    puts [format "%-36s %6d %9.4f %9.4f %9.4f %9.4f" $title $count {*}$row]
}

if {[info exists ::env(TREE_POWER)] && $::env(TREE_POWER) ne ""} {
    set handle [open $::env(TREE_POWER)]
    gets $handle header
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        error "tree_breakdown: $::env(TREE_POWER) has an unknown header"
    }
    set power {}
    set classes {}
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage total
        set values [list $internal $switching $leakage $total]
        dict set power $name $values
        add_power classes all $values
        if {[string match fakeram* $cell]} {
            add_power classes macro $values
        } elseif {[string match SDFH* $cell]} {
            add_power classes flop $values
        } elseif {[string match hold* $name]} {
            add_power classes hold $values
        }
    }
    close $handle

    # Clock cells by kind, and the buffers by their place on the tree
    # A buffer ahead of the gates feeds a gate when one is below it, and
    # otherwise only free registers, latches or dummies.
    set feeds_gate {}
    dict for {name entry} $network {
        lassign $entry kind inst
        if {$kind ne "gate"} continue
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            if {[dict exists $feeds_gate [$driver getName]]} break
            dict set feeds_gate [$driver getName] 1
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            set net [[$driver findITerm $input] getNet]
        }
    }
    set sums {}
    dict for {name entry} $network {
        lassign $entry kind inst behind_gate
        set key [string map {\\ {}} $name]
        if {![dict exists $power $key]} {
            error "tree_breakdown: clock cell $key is not in $::env(TREE_POWER)"
        }
        set values [dict get $power $key]
        add_power sums $kind $values
        if {$kind ni {gate lockup}} {
            if {$behind_gate} {
                add_power sums behind $values
            } else {
                add_power sums ahead $values
                add_power sums [expr {[dict exists $feeds_gate $name] ? "to_gates" : "to_free"}] $values
            }
        }
        if {$kind ne "lockup"} {
            add_power sums network $values
        }
    }
    puts "\nClock cell power, [file tail $::env(TREE_POWER)]"
    puts [format "%-36s %6s %9s %9s %9s %9s" kind count "internal" "switching" "leakage" "total mW"]
    foreach {kind title} $kind_titles {
        power_row $sums $kind $title
    }
    power_row $sums network "clock cells without lockup latches"
    power_row $sums ahead "  buffers and dummies ahead of gates"
    power_row $sums to_gates "    with a gate below them"
    power_row $sums to_free "    without one"
    power_row $sums behind "  buffers and dummies behind a gate"

    # Sign-off's clock power
    # Sign-off counts the lockup latches as sequential, so its clock power is
    # compared with the clock cells without them.
    if {[info exists ::env(TREE_SUMMARY)] && $::env(TREE_SUMMARY) ne ""} {
        set handle [open $::env(TREE_SUMMARY)]
        set summary [read $handle]
        close $handle
        foreach figure {clock_power_mw power_mw macro_power_mw} {
            if {![regexp "\"$figure\": (\[-0-9.eE+\]+)" $summary -> value]} {
                error "tree_breakdown: no $figure in $::env(TREE_SUMMARY)"
            }
            puts [format "%-36s %6s %9s %9s %9s %9.4f" "sign-off's $figure" "" "" "" "" $value]
        }
    }

    # Every instance by class
    # Hold cells are the instances that the hold repairs named hold*.
    set other {}
    foreach part {internal switching leakage total} {
        set value [dict get $classes all,$part]
        foreach key {macro flop hold network lockup} {
            set table [expr {$key in {network lockup} ? $sums : $classes}]
            if {[dict exists $table $key,$part]} {
                set value [expr {$value - [dict get $table $key,$part]}]
            }
        }
        lappend other $value
    }
    set others [expr {[dict get $classes all,count] - [dict get $sums network,count]}]
    foreach key {macro flop hold lockup} {
        set table [expr {$key eq "lockup" ? $sums : $classes}]
        if {[dict exists $table $key,count]} {
            incr others -[dict get $table $key,count]
        }
    }
    add_power classes other $other
    dict set classes other,count $others
    foreach part {internal switching leakage total} {
        dict set classes outside,$part [expr {[dict get $classes all,$part] -
            ([dict exists $classes macro,$part] ? [dict get $classes macro,$part] : 0.0)}]
    }
    dict set classes outside,count [expr {[dict get $classes all,count] -
        ([dict exists $classes macro,count] ? [dict get $classes macro,count] : 0)}]
    puts "\nInstance power by class, [file tail $::env(TREE_POWER)]"
    puts [format "%-36s %6s %9s %9s %9s %9s" class count "internal" "switching" "leakage" "total mW"]
    power_row $sums network "clock cells without lockup latches"
    power_row $sums lockup "lockup latches (DLL)"
    power_row $classes flop "flops (SDFH)"
    power_row $classes hold "hold cells (hold*)"
    power_row $classes other "other logic"
    power_row $classes outside "outside the macros"
    power_row $classes macro "macros (fakeram)"
    power_row $classes all "every instance"
}

# Clock paths
# Each sink's path is walked back to the port through the tree's own cells.
# The clock has no source latency at the clk_core pin, so a pin's arrival is
# its delay from there, midway between early and late as the port budgets
# count it. A cell's share is from its input to the next input on the path,
# so it includes its output wire. The port net's share includes the SDC's
# driving cell on clk_core.
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        error "tree_breakdown: [get_full_name $pin] has no clock arrival"
    }
    return [expr {($late + $early) / 2.0}]
}

set drivers {}
proc driver_input {pin} {
    global drivers
    set net [get_nets -of_objects $pin]
    set key [get_full_name $net]
    if {[dict exists $drivers $key]} {
        return [dict get $drivers $key]
    }
    set result ""
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set kind [cell_kind [get_full_name $cell] $master]
        if {$kind eq ""} {
            error "tree_breakdown: [get_full_name $cell] ($master) drives a clock pin and has no kind"
        }
        if {[string match INV* $master] || [string match CKINV* $master]} {
            error "tree_breakdown: inverter [get_full_name $cell] on a clock path"
        }
        set input [get_pins -of_objects $cell -filter [expr {$kind eq "gate" ? "lib_pin_name == CLK" : "lib_pin_name == A"}]]
        set result [list $input $kind]
    } elseif {[llength $driver] > 1} {
        error "tree_breakdown: clock net $key has [llength $driver] drivers"
    } elseif {[llength [get_ports -quiet -of_objects $net]] == 0} {
        error "tree_breakdown: clock net $key has no driver"
    }
    dict set drivers $key $result
    return $result
}

# A path is a list of {input pin, kind} from the root to the sink's own pin.
proc clock_path {pin} {
    set path [list [list $pin sink]]
    while 1 {
        set step [driver_input [lindex $path 0 0]]
        if {$step eq ""} {
            return $path
        }
        set path [linsert $path 0 $step]
    }
}

set delay_kinds {tree tree_delay split balance bank_buffer bank_delay branch gate}

# Segments of one path: the trunk up to the last gate's clock pin, the gate,
# and the subtree below it. A register without a gate has the trunk up to its
# leaf buffer's input and the leaf, which is that buffer and its wire. The
# wire from the port to the first cell is counted as port_wire.
proc segments {pin} {
    global delay_kinds
    set path [clock_path $pin]
    set last_gate -1
    for {set i 0} {$i < [llength $path]} {incr i} {
        if {[lindex $path $i 1] eq "gate"} {
            set last_gate $i
        }
    }
    set record {}
    foreach segment {trunk gate subtree leaf} {
        dict set record $segment,delay 0.0
        dict set record $segment,levels 0
        foreach kind [concat port_wire $delay_kinds] {
            dict set record $segment,$kind 0.0
        }
    }
    set times {}
    foreach step $path {
        lappend times [arrival [lindex $step 0]]
    }
    dict set record trunk,port_wire [lindex $times 0]
    dict set record trunk,delay [lindex $times 0]
    for {set i 0} {$i < [llength $path] - 1} {incr i} {
        set kind [lindex $path $i 1]
        set share [expr {[lindex $times [expr {$i + 1}]] - [lindex $times $i]}]
        if {$i == $last_gate} {
            set output [get_pins -of_objects [get_cells -of_objects [lindex $path $i 0]] -filter "lib_pin_name == GCLK"]
            set gate_delay [expr {[arrival $output] - [lindex $times $i]}]
            dict set record gate,delay $gate_delay
            dict set record gate,gate $gate_delay
            dict set record subtree,port_wire 0.0
            set below [expr {$share - $gate_delay}]
            dict set record subtree,delay [expr {[dict get $record subtree,delay] + $below}]
            dict set record subtree,wire_below_gate $below
            continue
        }
        if {$last_gate >= 0} {
            set segment [expr {$i > $last_gate ? "subtree" : "trunk"}]
        } else {
            set segment [expr {$i == [llength $path] - 2 ? "leaf" : "trunk"}]
        }
        dict set record $segment,delay [expr {[dict get $record $segment,delay] + $share}]
        dict set record $segment,$kind [expr {[dict get $record $segment,$kind] + $share}]
        if {$kind ne "gate"} {
            dict incr record $segment,levels
            dict incr record $segment,levels,$kind
        }
    }
    dict set record total [lindex $times end]
    dict set record gated [expr {$last_gate >= 0}]
    dict set record gate_pin [expr {$last_gate >= 0 ? [lindex $path $last_gate 0] : ""}]
    return $record
}

proc stats {values} {
    if {![llength $values]} {
        return [list 0 0.0 0.0 0.0]
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [llength $values] [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc value_row {label values} {
    lassign [stats $values] count mean low high
    puts [format "  %-34s %7.1f %7.1f %7.1f" $label $mean $low $high]
}

proc level_row {label values} {
    lassign [stats $values] count mean low high
    puts [format "  %-34s %7.2f %7d %7d" $label $mean $low $high]
}

set kind_labels {
    port_wire "port net to the first buffer"
    tree "tree buffers"
    tree_delay "tree delay buffers"
    split "split leaf buffers"
    balance "gate balance buffers"
    bank_buffer "bank gate buffers"
    bank_delay "bank delay buffers"
    branch "free branch buffers"
    gate "upper clock gates"
    wire_below_gate "gate output wire"
}

# Table of one group of sinks, gated and ungated apart
proc breakdown {title records} {
    global kind_labels
    if {![llength $records]} {
        error "tree_breakdown: no $title"
    }
    set totals {}
    foreach record $records {
        lappend totals [dict get $record total]
    }
    lassign [stats $totals] count mean low high
    puts [format "\n%s, %d clock pins, insertion mean %.1f, min %.1f, max %.1f ps" $title $count $mean $low $high]
    foreach gated {1 0} {
        set group {}
        foreach record $records {
            if {[dict get $record gated] == $gated} {
                lappend group $record
            }
        }
        if {![llength $group]} continue
        puts [format "%s, %d" [expr {$gated ? "behind a clock gate" : "without a clock gate"}] [llength $group]]
        puts [format "  %-34s %7s %7s %7s" "ps" mean min max]
        set segments [expr {$gated ? {trunk gate subtree} : {trunk leaf}}]
        foreach segment $segments {
            set values {}
            foreach record $group {
                lappend values [dict get $record $segment,delay]
            }
            value_row [expr {$segment eq "gate" ? "gate, CLK to GCLK" : $segment}] $values
            if {$segment eq "gate"} continue
            foreach {kind label} $kind_labels {
                set values {}
                set used 0
                foreach record $group {
                    set value [expr {[dict exists $record $segment,$kind] ? [dict get $record $segment,$kind] : 0.0}]
                    lappend values $value
                    if {$value != 0.0} {
                        incr used
                    }
                }
                if {$used == 0} continue
                value_row "  $label ($used)" $values
            }
        }
        set values {}
        foreach record $group {
            lappend values [dict get $record total]
        }
        value_row total $values
        puts [format "  %-34s %7s %7s %7s" "buffer levels" mean min max]
        foreach segment $segments {
            if {$segment eq "gate"} continue
            set values {}
            foreach record $group {
                lappend values [dict get $record $segment,levels]
            }
            level_row $segment $values
            foreach {kind label} $kind_labels {
                set values {}
                set used 0
                foreach record $group {
                    set value [expr {[dict exists $record $segment,levels,$kind] ? [dict get $record $segment,levels,$kind] : 0}]
                    lappend values $value
                    if {$value} {
                        incr used
                    }
                }
                if {$used == 0} continue
                level_row "  $label ($used)" $values
            }
        }
    }
}

# Port registers, as flow/clock_report.tcl finds them
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match rst_* [get_full_name $port]]} {
        lappend inputs $port
    }
}
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
        dict set port_cells [get_full_name $cell] 1
    }
}

# Sinks of clk_core
set registers {}
set port_registers {}
set banks {}
set port_names {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk_core"} continue
    set record [segments $pin]
    dict set record pin $pin
    if {[string match fakeram* $master]} {
        lappend banks $record
        continue
    }
    lappend registers $record
    if {[dict exists $port_cells [get_full_name $cell]]} {
        lappend port_registers $record
        dict set port_names [get_full_name $pin] [dict get $record total]
    }
}

breakdown "clk_core port registers" $port_registers
breakdown "clk_core banks" $banks
breakdown "clk_core registers" $registers

# Port-skew moves
# TREE_MOVES is the clock tree stage's log. Its port_skew lines name each
# register or gate that was moved to another leaf; the nets have changed
# since, so only the arrival of what was moved can be compared.
if {[info exists ::env(TREE_MOVES)] && $::env(TREE_MOVES) ne ""} {
    set handle [open $::env(TREE_MOVES)]
    set moved_registers {}
    set moved_gates {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^port_skew: (\S+)/CLK, [-+][0-9.]+ ps, from \S+ to \S+$} $line -> name]} {
            if {[llength [get_cells -quiet $name]] != 1} {
                error "tree_breakdown: moved cell $name is not in the database"
            }
            if {[string match ICG* [get_property [get_cells $name] ref_name]]} {
                dict set moved_gates [get_full_name [get_pins $name/CLK]] 1
            } else {
                dict set moved_registers [get_full_name [get_pins $name/CLK]] 1
            }
        }
    }
    close $handle
    if {[dict size $moved_registers] + [dict size $moved_gates] == 0} {
        error "tree_breakdown: no port_skew move in $::env(TREE_MOVES)"
    }
    set moved {}
    set kept {}
    set behind_moved {}
    foreach record $port_registers {
        set name [get_full_name [dict get $record pin]]
        if {[dict exists $moved_registers $name]} {
            lappend moved [dict get $record total]
        } elseif {[dict get $record gated] && [dict exists $moved_gates [get_full_name [dict get $record gate_pin]]]} {
            lappend behind_moved [dict get $record total]
        } else {
            lappend kept [dict get $record total]
        }
    }
    puts [format "\nPort-skew moves in %s: %d register moves, %d gate moves (distinct cells)" \
        [file tail $::env(TREE_MOVES)] [dict size $moved_registers] [dict size $moved_gates]]
    puts [format "  %-34s %7s %7s %7s %7s" "port registers, ps" count mean min max]
    foreach {label values} [list "moved registers" $moved "behind a moved gate" $behind_moved "not moved" $kept] {
        lassign [stats $values] count mean low high
        puts [format "  %-34s %7d %7.1f %7.1f %7.1f" $label $count $mean $low $high]
    }
}

# Clock gates of clk_core
# Distance is Manhattan, from the gate's output pin to the centroid of the
# clock pins whose nearest gate it is. A bank's clock pin is on its west edge.
proc pin_point {pin} {
    global dbu
    set box [[sta::sta_to_db_pin $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set gate_sinks {}
foreach record [concat $registers $banks] {
    if {[dict get $record gated]} {
        dict lappend gate_sinks [get_full_name [dict get $record gate_pin]] [dict get $record pin]
    }
}
if {![dict size $gate_sinks]} {
    error "tree_breakdown: no clk_core register behind a clock gate"
}
set register_distances {}
set bank_distances {}
set register_gate_times {}
set bank_gate_times {}
set farthest {}
dict for {gate_pin sinks} $gate_sinks {
    set gate [get_cells -of_objects [get_pins $gate_pin]]
    lassign [pin_point [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]] gate_x gate_y
    set sum_x 0.0
    set sum_y 0.0
    set is_bank 0
    foreach pin $sinks {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $cell ref_name]]} {
            set is_bank 1
        }
        lassign [pin_point $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set distance [expr {abs($sum_x / [llength $sinks] - $gate_x) + abs($sum_y / [llength $sinks] - $gate_y)}]
    set time [arrival [get_pins $gate_pin]]
    if {$is_bank} {
        lappend bank_distances $distance
        lappend bank_gate_times $time
    } else {
        lappend register_distances $distance
        lappend register_gate_times $time
        lappend farthest [list [get_full_name $gate] [llength $sinks] $distance]
    }
}
puts [format "\nClock gates of clk_core with sinks, %d" [dict size $gate_sinks]]
puts [format "  %-34s %7s %7s %7s %7s" "" count mean min max]
foreach {label values} [list \
    "register gates, distance um" $register_distances \
    "bank gates, distance um" $bank_distances \
    "register gates, CLK arrival ps" $register_gate_times \
    "bank gates, CLK arrival ps" $bank_gate_times \
    "all gates, CLK arrival ps" [concat $register_gate_times $bank_gate_times]] {
    lassign [stats $values] count mean low high
    puts [format "  %-34s %7d %7.1f %7.1f %7.1f" $label $count $mean $low $high]
}
puts "  farthest register gates from their registers:"
foreach entry [lrange [lsort -real -decreasing -index 2 $farthest] 0 4] {
    lassign $entry name count distance
    puts [format "    %-60s %4d registers %6.1f um" $name $count $distance]
}

# Slew inside the tree
# Input pins of the tree's buffers and gates, apart from register and macro
# clock pins, which sign-off limits at TT.
set worst {}
set slews {}
foreach cell [get_cells *] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $network $name]} continue
    set kind [lindex [dict get $network $name] 0]
    if {$kind eq "lockup"} continue
    set group [expr {$kind eq "gate" ? "gate" : ($kind eq "dummy" ? "dummy" : "buffer")}]
    set pin [get_pins -of_objects $cell -filter [expr {$kind eq "gate" ? "lib_pin_name == CLK" : "lib_pin_name == A"}]]
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        error "tree_breakdown: [get_full_name $pin] has no slew"
    }
    dict lappend slews $group $slew
    if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slew [get_full_name $pin]]
    }
}
set sink_worst {0.0 ""}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > [lindex $sink_worst 0]} {
        set sink_worst [list $slew [get_full_name $pin]]
    }
}
puts "\nSlew at clock input pins, corner $corner"
puts [format "  %-34s %7s %7s %7s  %s" "ps" count mean max "worst pin"]
foreach {group label} {buffer "tree buffer inputs (A)" gate "clock gate inputs (CLK)" dummy "dummy load inputs (A)"} {
    if {![dict exists $slews $group]} {
        if {$group ne "dummy"} {
            error "tree_breakdown: no $label"
        }
        puts [format "  %-34s %7d %7s %7s  none on this tree" $label 0 -- --]
        continue
    }
    lassign [stats [dict get $slews $group]] count mean low high
    puts [format "  %-34s %7d %7.1f %7.1f  %s" $label $count $mean $high [lindex [dict get $worst $group] 1]]
}
puts [format "  %-34s %7s %7s %7.1f  %s" "register and macro clock pins" "" "" {*}$sink_worst]
