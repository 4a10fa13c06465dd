# Hand-off constraints of one mode at one corner, and in func its timing view
# A session holds one corner, because with several loaded the fast view took
# the slow corner's clock-to-output and would hide hold misses at the top.
source $::env(PLATFORM_TCL)
set out $::env(OUT_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $out/6_final.odb
set ::clock_tree_built 1

# The SDC's port driver would be counted into every arc of the view (about
# 25 ps), and the integrator's own drivers are timed at the top: the views
# are written from a run-time copy of the SDC without set_driving_cell, and
# the timing view with ideal input edges.
file mkdir $out/views
set sdc_in [open constraints/$mode.sdc]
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
    error "views: constraints/$mode.sdc has no set_driving_cell line to leave out"
}
set view_sdc $out/views/${mode}_no_driver_$corner.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out

# The constraints come after the parasitics (flow/common.tcl, read_constraints).
read_spef $out/6_final.spef
read_sdc $view_sdc
write_sdc -no_timestamp $out/views/mailbox_engine_${mode}_$corner.sdc
report_clock_latency -clocks clk_core

if {$mode ne "func"} {
    exit
}

# write_timing_model relates each arc to a clock port, and clk_cfg starts on
# the divider gate's output, so the register port's pins got no arcs at all.
# The timing view is written with clk_cfg removed, and the clk_cfg registers
# are then clocked by clk_core through the gate, with the gate's delay in
# their arcs. Each of their arcs counts from a clk_core edge that is also a
# clk_cfg edge (the integration notes, section Views).
delete_generated_clock [get_clocks clk_cfg]

set_input_transition 0 [all_inputs]
write_timing_model -library_name mailbox_engine_$corner -cell_name mailbox_engine \
    $out/views/mailbox_engine_$corner.lib
