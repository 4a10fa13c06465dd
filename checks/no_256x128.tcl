# No instance of the withdrawn 256x128 macro in a netlist or database
# Run as: CHECK_INPUT=FILE openroad -no_splash -no_init -exit checks/no_256x128.tcl
# Seen to fail on a copy of the synthesized netlist with one bank retyped as
# fakeram_256x128.
source [file join [file dirname [info script]] netlist.tcl]

set path $::env(CHECK_INPUT)
set found 0
dict for {master count} [masters_of $path] {
    if {[string match *256x128* $master]} {
        puts "no_256x128: $count instances of $master in $path"
        incr found $count
    }
}
if {$found} {
    error "no_256x128: FAIL"
}
puts "no_256x128: PASS ($path)"
