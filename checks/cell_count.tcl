# Cell count of the synthesized netlist against the plan
# Run as: CHECK_INPUT=synth.v openroad -no_splash -no_init -exit checks/cell_count.tcl
# About 50,000 standard cells are planned, and the ceiling is twice that.
# Below half, synthesis has most likely removed logic that nothing reads.
# The macros must match the planned banks exactly.
# Seen to fail on the first third of the synthesized netlist.
source [file join [file dirname [info script]] netlist.tcl]

set planned 50000
set macros_planned {fakeram_256x64 10 fakeram7_256x32 1}
set path $::env(CHECK_INPUT)

set cells 0
set logic 0
set macros {}
dict for {master count} [masters_of $path] {
    if {[string match fakeram* $master]} {
        dict set macros $master $count
        continue
    }
    incr cells $count
    if {![regexp {^(BUF|TIE|HB)} $master]} {
        incr logic $count
    }
}

set failures {}
puts [format "cell_count: %d cells, %d without buffers and ties, %+.1f%% against the planned %d" \
    $cells $logic [expr {100.0 * ($cells - $planned) / $planned}] $planned]
if {$cells < $planned / 2 || $cells > 2 * $planned} {
    lappend failures "$cells cells, outside half to twice the planned $planned"
}
dict for {master count} $macros_planned {
    set found [expr {[dict exists $macros $master] ? [dict get $macros $master] : 0}]
    puts "cell_count: $found $master (plan $count)"
    if {$found != $count} {
        lappend failures "$found $master where the plan has $count"
    }
}
dict for {master count} $macros {
    if {![dict exists $macros_planned $master]} {
        lappend failures "$count $master, which the plan does not use"
    }
}
if {[llength $failures]} {
    error "cell_count: FAIL: [join $failures {; }]"
}
puts "cell_count: PASS ($path)"
