# Run-time copies of the kit's sequential libraries for the hand-off sessions
# Usage: tclsh tests/handoff/clock_gate_liberty.tcl FOLDER CORNER...
#
# The CLK to GCLK arcs of every ICG cell are a falling arc with the condition
# below, a falling arc for !ENA * !SE and a rising arc with no condition.
# OpenSTA disables an arc without a condition when a conditional arc between
# the same pins evaluates to 1, so in shift mode, where scan_en holds SE at 1,
# the gate passes no rising edge and its registers lose their clock. The copy
# drops that one condition line in each gate, as sign-off reads these cells,
# and is otherwise the kit's file byte for byte. Anything else found in its
# place stops the copy.
source $::env(PLATFORM_TCL)
set folder [lindex $argv 0]
set corners [lrange $argv 1 end]
set condition {when : "(ENA) + (!ENA * SE)";}
set gates_per_library 10
set failures 0
proc fail {message} {
    puts "handoff: FAIL $message"
    incr ::failures
}

proc copy_library {source target} {
    global condition gates_per_library
    set name [file tail $source]
    set handle [open $source rb]
    set text [read $handle]
    close $handle

    set groups {}
    set attributes {}
    set gates {}
    set edits {}
    set kept {}
    set number 0
    foreach line [split $text "\n"] {
        incr number
        set trimmed [string trim $line]
        set opens [regexp -all {\{} $line]
        if {$opens > 1 || ($opens == 1 && ![regexp {^(\w+)\s*\(([^)]*)\)\s*\{\s*\\?$} $trimmed -> kind argument])} {
            fail "$name:$number: a group header the copy does not know: $trimmed"
            return 0
        }
        if {$opens == 1} {
            lappend groups [list $kind [string trim $argument {"}]]
            if {$kind eq "timing"} {
                set attributes {}
            }
            lappend kept $line
            continue
        }
        set closes [regexp -all {\}} $line]
        if {$closes > [llength $groups]} {
            fail "$name:$number: more groups closed than opened"
            return 0
        }
        if {$closes} {
            set groups [lrange $groups 0 end-$closes]
            lappend kept $line
            continue
        }

        set cell [lindex $groups 1 1]
        if {[llength $groups] == 2 && [regexp {^clock_gating_integrated_cell\s*:} $trimmed]} {
            dict set gates $cell 0
        }
        set path [lmap group $groups {lindex $group 0}]
        if {[lindex $path end] eq "timing" && [regexp {^(\w+)\s*:\s*(.*);$} $trimmed -> key value]} {
            dict set attributes $key $value
        }
        if {$trimmed eq $condition && [dict exists $gates $cell] && $path eq {library cell pin timing}
                && [lindex $groups 2 1] eq "GCLK"} {
            set arc [dict merge {related_pin - timing_type -} $attributes]
            if {[dict get $arc related_pin] ne {"CLK"} || [dict get $arc timing_type] ne "combinational_fall"} {
                fail "$name:$number: $cell has the condition on an arc that is not CLK to GCLK falling"
                return 0
            }
            dict incr gates $cell
            lappend edits "$name:$number $cell"
            continue
        }
        lappend kept $line
    }

    if {[llength $groups]} {
        fail "$name: [llength $groups] groups left open"
        return 0
    }
    foreach edit $edits {
        puts "handoff: liberty edit $edit, CLK to GCLK falling arc without $condition"
    }
    set bad [dict filter $gates script {gate count} {expr {$count != 1}}]
    if {[dict size $gates] != $gates_per_library || [llength $edits] != $gates_per_library || [dict size $bad]} {
        set message "$name: [llength $edits] edits in [dict size $gates] clock gates,\
            expected $gates_per_library with one edit each"
        dict for {gate count} $bad {
            append message ", $gate has $count"
        }
        fail $message
        return 0
    }

    set handle [open $target wb]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
    puts "handoff: liberty copy $source $target [llength $edits]"
    return 1
}

# One copy for each sequential library
# A copy is made once for all corners that list it, and each corner's list
# names the copy in place of the kit's file.
file mkdir $folder
set copies {}
set out [open $folder/libs.tcl w]
foreach corner $corners {
    set list {}
    foreach lib $libs($corner) {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set target $folder/[file tail $lib]
            if {![dict exists $copies $lib]} {
                dict set copies $lib [copy_library $lib $target]
            }
            set lib $target
        }
        lappend list $lib
    }
    if {$list eq $libs($corner)} {
        fail "corner $corner lists no sequential library"
    }
    puts $out [list set libs($corner) $list]
}
close $out

puts "handoff: liberty [dict size $copies] sequential libraries, $failures failures"
if {$failures} {
    file delete $folder/libs.tcl
    exit 1
}
