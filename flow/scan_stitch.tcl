# Scan chains by location
# Each chain covers one horizontal band of the core. It leaves its scan_in
# pin on the west edge, runs east through the upper half of the band and
# returns west through the lower half to its scan_out pin.
set block [ord::get_db_block]

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)[^_]*_ASAP7} [[$inst getMaster] getName]
}

proc flops_fed_by {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[flops_fed_by $output]
            }
        } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        }
    }
    return $found
}

# Tie-off of a scan output and the buffers behind it
proc remove_tie_off {net} {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal]} continue
        if {![is_repeater $inst] && ![string match TIE* [[$inst getMaster] getName]]} return
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        foreach input $inputs {
            remove_tie_off $input
        }
    }
}

# Synchronizers
# A chain must never end on a synchronizer's first stage, and the first
# stage may feed nothing but the second. Each pair is therefore kept
# together, and the second stage's SI stays on its own D net.
set second_of {}
foreach port {rst_core_n rst_cfg_n} {
    set firsts [flops_fed_by [[$block findBTerm $port] getNet]]
    if {[llength $firsts] != 1} {
        error "scan_stitch: $port reaches [llength $firsts] flops, expected one synchronizer"
    }
    set first [lindex $firsts 0]
    set seconds [flops_fed_by [[$first findITerm QN] getNet]]
    if {[llength $seconds] != 1} {
        error "scan_stitch: synchronizer stage [$first getName] feeds [llength $seconds] flops"
    }
    dict set second_of [$first getName] [lindex $seconds 0]
}
set seconds [dict values $second_of]

# Units in order of height
set units {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $seconds} continue
    set box [$inst getBBox]
    set flops [list $inst]
    if {[dict exists $second_of [$inst getName]]} {
        lappend flops [dict get $second_of [$inst getName]]
    }
    lappend units [list [expr {[$box yMin] + [$box yMax]}] [expr {[$box xMin] + [$box xMax]}] $flops]
    incr flop_count [llength $flops]
}
set units [lsort -integer -index 0 $units]

# Balanced bands
# Chain lengths differ by one flop at most. A pair that would overrun its
# chain waits for the next one, and the next single flop takes its place.
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set target [expr {($flop_count * ($chain + 1)) / $scan_chains - ($flop_count * $chain) / $scan_chains}]
    set band {}
    set count 0
    while {$count < $target} {
        set index 0
        if {[llength [lindex $units 0 2]] > $target - $count} {
            while {[llength [lindex $units $index 2]] != 1} {
                incr index
            }
        }
        set unit [lindex $units $index]
        set units [lreplace $units $index $index]
        lappend band $unit
        incr count [llength [lindex $unit 2]]
    }
    lappend chains $band
}

# Stitching
set handle [open $out/scan_chains.txt w]
puts $handle "# chain position instance scan_input_from"
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lsort -integer -index 0 [lindex $chains $chain]]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -increasing -index 1 [lrange $band $half end]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set source "scan_in\[$chain\]"
    set position 0
    foreach unit [concat $upper $lower] {
        foreach flop [lindex $unit 2] {
            set scan_input [$flop findITerm SI]
            if {$flop in $seconds} {
                set source "own D"
            } else {
                $scan_input disconnect
                $scan_input connect $previous
            }
            puts $handle "$chain $position [$flop getName] $source"
            set previous [[$flop findITerm QN] getNet]
            set source [$flop getName]
            incr position
        }
    }
    lappend lengths $position

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_off [$port getNet]
    $port disconnect
    if {$tie_off ne "NULL"} {
        remove_tie_off $tie_off
    }
    $port connect $previous
    puts $handle "$chain $position scan_out\[$chain\] $source"
}
close $handle
puts "scan_stitch: $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
