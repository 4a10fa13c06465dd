# Derates added to a timing view written by write_timing_model
# Usage: tclsh flow/view_derates.tcl MODEL DERATES OUTPUT
#
# flow/views.tcl writes MODEL without set_timing_derate and measures DERATES
# on the block, one line per port and check, in ps and fF:
#   {port setup|hold rise fall}               shift of the input's constraint
#   {port clock_to_output rise fall load}     the output's derated arrival at
#                                             the SDC's load
# A transition without a timed path reads "-". A constraint is moved by its
# shift. A clock-to-output table is moved so that, at the SDC's load plus the
# pin's own capacitance, it gives the block's arrival, because that is the
# load at which a top that sets the SDC's load reads it. Every table keeps
# the model's slopes. An arc without a measured value, or a shift other than
# zero without an arc, stops the script, because either would leave a port
# timed without its derates. An unread input has a finite slack of its own
# delay and a zero shift, and no arc.
if {$argc != 3} {
    puts stderr "usage: tclsh flow/view_derates.tcl MODEL DERATES OUTPUT"
    exit 1
}
lassign $argv model_file derate_file output_file

# Measured values
set derates {}
set handle [open $derate_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line port check rise fall load
    dict set derates $port,$check [dict create rise $rise fall $fall load $load]
}
close $handle

# Linear in the table, and beyond its ends along the last segment, as the
# timers read a one-dimensional table
proc interpolate {index values x} {
    set last [expr {[llength $index] - 1}]
    set segment 0
    while {$segment < $last - 1 && $x > [lindex $index [expr {$segment + 1}]]} {
        incr segment
    }
    set x0 [lindex $index $segment]
    set x1 [lindex $index [expr {$segment + 1}]]
    set y0 [lindex $values $segment]
    set y1 [lindex $values [expr {$segment + 1}]]
    return [expr {$y0 + ($x - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

proc numbers {text} {
    return [lmap value [split $text ,] {string trim $value}]
}

# Arcs and the tables that move
set checks {setup_rising setup hold_rising hold rising_edge clock_to_output}
set tables {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall}

set input [open $model_file]
set partial $output_file.partial
set output [open $partial w]
set pin ""
set pin_load 0
set check ""
set transition ""
set index {}
set used {}
set moved {}
set marked 0
set units 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*(time_unit\s*:\s*"1ps"|capacitive_load_unit\s*\(1,fF\))} $line]} {
        incr units
    } elseif {!$marked && [regexp {^\s*comment\s*:} $line]} {
        regsub {:.*$} $line ": \"OpenSTA write_timing_model with the block's timing derates added by flow/view_derates.tcl\";" line
        set marked 1
    } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
        set check ""
        set pin_load 0
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+);} $line -> pin_load]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
        set check [expr {[dict exists $checks $type] ? [dict get $checks $type] : ""}]
    } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table template]} {
        set transition [expr {[dict exists $tables $table] ? [dict get $tables $table] : ""}]
        set index {}
        if {$check eq "clock_to_output" && $transition ne "" && $template eq "scalar"} {
            set index scalar
        }
    } elseif {$transition ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
        set index [numbers $text]
    } elseif {$check ne "" && $transition ne "" && [regexp {^\s*values\(} $line]} {
        if {![dict exists $derates $pin,$check]} {
            error "view_derates: $pin has a $check arc but no measured value"
        }
        set value [dict get $derates $pin,$check $transition]
        if {![string is double -strict $value]} {
            error "view_derates: $pin has a $check arc for $transition but no timed path on the block"
        }
        if {$check eq "clock_to_output"} {
            if {![regexp {^\s*values\("([^"]*)"\);\s*$} $line -> text]} {
                error "view_derates: $pin: the clock-to-output table is not one-dimensional"
            }
            set table_values [numbers $text]
            if {$index eq "scalar"} {
                set at [lindex $table_values 0]
            } elseif {[llength $index] >= 2 && [llength $index] == [llength $table_values]} {
                set at [interpolate $index $table_values [expr {[dict get $derates $pin,$check load] + $pin_load}]]
            } else {
                error "view_derates: $pin: the clock-to-output table has no index to match its values"
            }
            set shift [expr {$value - $at}]
        } else {
            set shift $value
        }
        # A two-dimensional table runs over several lines, each closed by a backslash.
        while {1} {
            set moved_line ""
            set rest $line
            while {[regexp {^([^"]*)"([^"]*)"(.*)$} $rest -> before text rest]} {
                set values [lmap number [numbers $text] {format %.5f [expr {$number + $shift}]}]
                append moved_line $before "\"[join $values ,]\""
            }
            puts $output "$moved_line$rest"
            if {![regexp {\\\s*$} $line] || [gets $input line] < 0} break
        }
        dict set used $pin,$check,$transition 1
        dict lappend moved $check $shift
        set transition ""
        continue
    } elseif {[regexp {^\s*\}\s*$} $line]} {
        set transition ""
    }
    puts $output $line
}
close $input
close $output

# Every measured value taken
if {$units != 2} {
    error "view_derates: the model is not in ps and fF"
}
if {!$marked} {
    error "view_derates: the model has no comment attribute to mark"
}
dict for {key value} $derates {
    lassign [split $key ,] port check
    foreach transition {rise fall} {
        set shift [dict get $value $transition]
        if {![string is double -strict $shift] || [dict exists $used $port,$check,$transition]} continue
        if {$check eq "clock_to_output" || $shift != 0} {
            error "view_derates: $port $check $transition was measured but has no arc in the model"
        }
    }
}
file rename -force $partial $output_file
dict for {check shifts} $moved {
    puts [format "view_derates: %-15s %5d tables moved by %6.2f to %6.2f ps" $check [llength $shifts] \
        [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
}
