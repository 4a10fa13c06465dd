# Netlist, parasitics and constraints of the hand-off, one mode and corner a session (OpenSTA)
set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
source $::env(PLATFORM_TCL)
# Sequential libraries from the check's copies (tests/handoff/clock_gate_liberty.tcl)
source $::env(HANDOFF_LIBS)

# Kit and macro views
# Their own warnings are the kit's, so the log is only read after the marker.
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
puts "handoff: views from here"

read_verilog $views/mailbox_engine.v
link_design mailbox_engine
read_spef $views/mailbox_engine.spef
set sdc_file $views/mailbox_engine_${mode}_$corner.sdc
read_sdc $sdc_file

# Every loaded net annotated
# Unread inputs and the tree's dummy loads drive nothing, so the SPEF has no
# net for them. An unannotated driver counts only where it has a load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set loaded 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        incr unannotated $count
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        puts "handoff: unannotated driver $name not found"
        incr loaded
        continue
    }
    if {[llength $net] == 0 || $net eq "NULL"} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
        puts "handoff: driver $name has $loads loads and no parasitics"
        incr loaded
    }
}
puts "handoff: unannotated drivers $unannotated, with loads $loaded"

# Unconstrained endpoints, loops and unclocked registers
puts "handoff: check_setup begin"
check_setup -verbose
puts "handoff: check_setup end"

report_tns
report_worst_slack -max
report_worst_slack -min
puts "handoff: instances [sta::network_leaf_instance_count]"

# Port delays as written, read line by line
# The view is write_sdc's output, so every line is a comment or one of the
# commands below. Anything else fails the check.
set known {current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
    set_input_delay set_output_delay set_case_analysis set_false_path set_max_delay set_load
    set_timing_derate set_input_transition set_max_transition set_max_fanout set_max_capacitance
    set_driving_cell}
set delay_pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] (?:(-min|-max) )?-add_delay(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$}
set driver_pattern {^set_driving_cell -lib_cell (\S+) -pin \{(\S+)\}.* \[get_ports \{(\S+)\}\]$}
# write_sdc breaks long commands with a backslash, so those lines are joined.
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
regsub -all {\\\n\s*} $sdc_text " " sdc_text
set line_number 0
set unparsed 0
set delays {}
set drivers {}
set uncertainties {}
foreach line [split $sdc_text "\n"] {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} continue
    set command [lindex [split $line] 0]
    if {$command ni $known} {
        puts "handoff: unparsed command $line_number of $sdc_file: $line"
        incr unparsed
        continue
    }
    if {$command in {set_input_delay set_output_delay}} {
        if {![regexp $delay_pattern $line -> command value clock side reference port]} {
            puts "handoff: unparsed command $line_number of $sdc_file: $line"
            incr unparsed
            continue
        }
        if {$side eq ""} {
            lappend delays [list $command $port -min $value $clock $reference]
            set side -max
        }
        lappend delays [list $command $port $side $value $clock $reference]
    }
    if {$command eq "set_driving_cell"} {
        if {![regexp $driver_pattern $line -> cell pin port]} {
            puts "handoff: unparsed command $line_number of $sdc_file: $line"
            incr unparsed
            continue
        }
        dict set drivers $port "$cell/$pin"
    }
    if {$command eq "set_clock_uncertainty" && [regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock]} {
        lappend uncertainties [list [expr {$check eq "setup" ? "uncertainty" : "hold_uncertainty"}] $clock $value]
    }
}
puts "handoff: sdc commands $line_number, port delays [llength $delays], unparsed $unparsed"

# Input drivers
# The delivered SDC carries the block's own driver on every input, as
# sign-off timed it (flow/view_sdc.tcl).
set undriven {}
foreach port [all_inputs] {
    if {![dict exists $drivers [get_full_name $port]]} {
        lappend undriven [get_full_name $port]
    }
}
puts "handoff: input drivers [join [lsort -unique [dict values $drivers]] ,] on [dict size $drivers] inputs,\
    [llength $undriven] without"
if {[llength $undriven]} {
    puts "handoff: no driver at [lrange [lsort -dictionary $undriven] 0 4]"
}

# Ports, their delays and slack, and the reference registers' clock arrival
# The comparison with the timing view (tests/handoff/macro.tcl) reads this
# file. The input side takes the late arrival at the reference register and
# the output side the early one, as the netlist's own paths do.
set out [open $work/ports_${mode}_$corner.txt w]
# An unread input keeps a finite slack of its own delay, so an input counts
# as timed when it reaches an endpoint.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    dict set data_inputs [get_full_name $port] 1
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set reaches -
    if {[dict exists $data_inputs $name]} {
        set reaches [llength [get_fanout -from $port -endpoints_only -flat]]
    }
    puts $out [list port $name $direction [get_property $port slack_max] [get_property $port slack_min] $reaches]
}
set references {}
foreach delay $delays {
    puts $out [list delay {*}$delay]
    set reference [lindex $delay 5]
    if {$reference ne "" && $reference ni $references} {
        lappend references $reference
    }
}
foreach reference $references {
    set pin [get_pins $reference]
    puts $out [list reference $reference [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
foreach uncertainty $uncertainties {
    puts $out $uncertainty
}
foreach clock [all_clocks] {
    puts $out [list clock [get_name $clock] [get_property $clock period]]
}
close $out
