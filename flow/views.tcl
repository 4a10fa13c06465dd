# Timing view of one corner
# A session holds one corner, because with several loaded the fast view took
# the slow corner's clock-to-output and would hide hold misses at the top.
source $::env(PLATFORM_TCL)
set out $::env(OUT_DIR)
set corner $::env(VIEW_CORNER)
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $out/6_final.odb
set ::clock_tree_built 1

# The SDC's port driver would be counted into every arc of the view (about
# 25 ps), so the view is written from a run-time copy of func.sdc without
# set_driving_cell and with ideal input edges. The delivered SDC keeps the
# driver (flow/view_sdc.tcl), and a top that reads it puts the driver in
# front of the view's pins once, as sign-off had it on the block.
file mkdir $out/views
set sdc_in [open constraints/func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped == 0} {
    error "views: constraints/func.sdc has no set_driving_cell line to leave out"
}
set view_sdc $out/views/func_no_driver_$corner.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out

# The constraints come after the parasitics (flow/common.tcl, read_constraints).
read_spef $out/6_final.spef
read_sdc $view_sdc

# Derates of the timing view
# write_timing_model leaves out set_timing_derate in every arc, which made
# the slow view up to 33.8 ps more optimistic than the layout at the clk_core
# inputs (run layout-3). We measure each port's timing with and without the
# derates, and flow/view_derates.tcl moves the port's arcs to match. An input
# takes the change of its required time, slack plus arrival, so that the
# reference register's own change drops out. Clock reconvergence credit is
# left out, because the integrator's register is on another branch of the
# clock than the reference register.
proc port_times {} {
    set times {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set pin [sta::get_port_pin_error port $port]
        set values {}
        foreach side {max min} {
            foreach transition {rise fall} {
                lappend values [get_property $port slack_${side}_$transition] \
                    [get_property $pin arrival_${side}_$transition]
            }
        }
        dict set times [get_full_name $port] [list [get_property $port direction] {*}$values]
    }
    return $times
}

set sta_crpr_enabled 0
set derated [port_times]
unset_timing_derate
set underated [port_times]
set sta_crpr_enabled 1

# Liberty keeps one clock-to-output table for both checks, and the model's
# table follows the latest path. An output's table is therefore set to the
# block's derated arrival at the SDC's load, the latest at SS and TT for
# setup and the earliest at FF for hold.
set output_side [expr {$corner eq "FF" ? "min" : "max"}]
set infinite 1e29
set derate_file $out/views/mailbox_engine_${corner}_derates.txt
set handle [open $derate_file w]
puts $handle "# Derates of mailbox_engine_$corner.lib, written by flow/views.tcl (ps and fF)"
dict for {name row} $derated {
    set direction [lindex $row 0]
    set index 1
    set times {}
    foreach side {max min} {
        foreach transition {rise fall} {
            lassign [lrange $row $index [expr {$index + 1}]] slack arrival
            lassign [lrange [dict get $underated $name] $index [expr {$index + 1}]] slack0 arrival0
            incr index 2
            if {abs($slack) > $infinite || abs($slack0) > $infinite} {
                dict set times $side $transition -
            } elseif {$direction eq "output"} {
                dict set times $side $transition [format %.4f $arrival]
            } elseif {$side eq "max"} {
                dict set times $side $transition [format %.4f [expr {($slack0 + $arrival0) - ($slack + $arrival)}]]
            } else {
                dict set times $side $transition [format %.4f [expr {($arrival - $slack) - ($arrival0 - $slack0)}]]
            }
        }
    }
    if {$direction eq "output"} {
        set port [get_ports $name]
        set load [expr {1e15 * ([sta::port_ext_pin_cap $port $output_side] + [sta::port_ext_wire_cap $port $output_side])}]
        puts $handle [list $name clock_to_output {*}[dict values [dict get $times $output_side]] [format %.4f $load]]
        continue
    }
    puts $handle [list $name setup {*}[dict values [dict get $times max]]]
    puts $handle [list $name hold {*}[dict values [dict get $times min]]]
}
close $handle

# write_timing_model relates each arc to a clock port, and clk_cfg starts on
# the divider gate's output, so the register port's pins got no arcs at all.
# The timing view is written with clk_cfg removed, and the clk_cfg registers
# are then clocked by clk_core through the gate, with the gate's delay in
# their arcs. Each of their arcs counts from a clk_core edge that is also a
# clk_cfg edge (the integration notes, section Views).
delete_generated_clock [get_clocks clk_cfg]

# The model is written with the derates removed above, so the shifts are
# counted once whatever the tool does with them.
set_input_transition 0 [all_inputs]
write_timing_model -library_name mailbox_engine_$corner -cell_name mailbox_engine \
    $out/views/mailbox_engine_${corner}_model.lib
exec tclsh flow/view_derates.tcl $out/views/mailbox_engine_${corner}_model.lib $derate_file \
    $out/views/mailbox_engine_$corner.lib >@ stdout
