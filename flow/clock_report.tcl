# Insertion delay and skew at the port registers and the banks, one corner a session
# Run with PLATFORM_TCL, CLOCK_DB, CORNER and SDC_FILE set, and CLOCK_SPEF for a
# routed database.
source $::env(PLATFORM_TCL)
set corner $::env(CORNER)
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
# The constraints come after the parasitics (flow/common.tcl, read_constraints).
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $rc_script
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)

# Register clock pins on port paths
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

# Arrival midway between early and late, as the port budgets count it
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        error "clock_report: [get_full_name $pin] has no clock arrival"
    }
    return [expr {($late + $early) / 2.0}]
}

proc summary {label times} {
    if {![llength $times]} {
        error "clock_report: no $label"
    }
    set sum 0.0
    foreach time $times {
        set sum [expr {$sum + $time}]
    }
    set mean [expr {$sum / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set spread [expr {max($high - $mean, $mean - $low)}]
    puts [format "%-34s %6d  mean %7.1f  min %7.1f  max %7.1f  from mean %6.1f ps" \
        $label [llength $times] $mean $low $high $spread]
    return $mean
}

set by_clock {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_full_name $clocks]
    set time [arrival $pin]
    if {[string match fakeram* $master]} {
        dict lappend by_clock $clock,macro $time
    } elseif {[dict exists $port_cells [get_full_name $cell]]} {
        dict lappend by_clock $clock,port $time
        dict lappend by_clock $clock,all $time
    } else {
        dict lappend by_clock $clock,all $time
    }
}

puts "clock_report: corner $corner, [dict size $port_cells] cells on port paths"
foreach clock {clk_core clk_cfg} {
    foreach group {all port macro} {
        if {[dict exists $by_clock $clock,$group]} {
            summary "$clock $group registers" [dict get $by_clock $clock,$group]
        }
    }
}
