# Every scan flop's SE and every clock gate's SE follow scan_en through buffers alone
# Run as: CHECK_INPUT=FILE.odb openroad -no_splash -no_init -exit checks/scan_enable.tcl
# This is the proof behind the functional mode's false paths to SI: with
# scan_en low, every SE pin is low and each flop takes D.
set path $::env(CHECK_INPUT)
if {![file readable $path]} {
    error "scan_enable: cannot read $path"
}
read_db $path
set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_enable: no port scan_en in $path"
}

# Nets that scan_en reaches through non-inverting buffers
set reached [dict create [[$scan_enable getNet] getName] 1]
set frontier [list [$scan_enable getNet]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ![dict exists $reached [$output getName]]} {
                dict set reached [$output getName] 1
                lappend next $output
            }
        }
    }
    set frontier $next
}

set flops 0
set gates 0
set failures 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr flops
    } elseif {[string match ICG* $master]} {
        incr gates
    } else {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $reached [$net getName]]} {
        puts "scan_enable: [$inst getName]/SE is not driven from scan_en through buffers"
        incr failures
    }
}
if {!$flops} {
    error "scan_enable: no scan flops in $path"
}
if {$failures} {
    error "scan_enable: FAIL, $failures of [expr {$flops + $gates}] SE pins"
}
puts "scan_enable: PASS, $flops scan flops and $gates clock gates on scan_en ($path)"
