# Timing view of the finished block at one corner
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
# 25 ps), and the integrator's own drivers are timed at the top: the view is
# written from a run-time copy of the SDC without set_driving_cell, and with
# ideal input edges.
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
write_sdc -no_timestamp $out/views/mailbox_engine_$corner.sdc

set_input_transition 0 [all_inputs]

write_timing_model -library_name mailbox_engine_$corner -cell_name mailbox_engine \
    $out/views/mailbox_engine_$corner.lib
report_clock_latency -clocks clk_core
