# SLVT cells at most 32% of the standard-cell instances
# Run as: CHECK_INPUT=FILE openroad -no_splash -no_init -exit checks/slvt_share.tcl
# Taps, fill and decap cells do not count. Seen to fail on a copy of a placed
# database with its inverters, buffers and simple gates swapped to SLVT.
source [file join [file dirname [info script]] netlist.tcl]

set limit 32.0
set path $::env(CHECK_INPUT)
set cells 0
set slvt 0
dict for {master count} [masters_of $path] {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells $count
    if {$flavor eq "SL"} {
        incr slvt $count
    }
}
if {!$cells} {
    error "slvt_share: no standard cells in $path"
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share: %d of %d cells, %.1f%% (limit %.0f%%)" $slvt $cells $share $limit]
if {$share > $limit} {
    error "slvt_share: FAIL"
}
puts "slvt_share: PASS ($path)"
