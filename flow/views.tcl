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
read_sdc constraints/func.sdc
read_spef $out/6_final.spef
file mkdir $out/views
write_sdc -no_timestamp $out/views/mailbox_engine_$corner.sdc

# The SDC's port driver would be counted into every arc of the view, and the
# integrator's own drivers are timed at the top. Ideal edges take its place.
set_input_transition 0 [all_inputs]

write_timing_model -library_name mailbox_engine_$corner -cell_name mailbox_engine \
    $out/views/mailbox_engine_$corner.lib
report_clock_latency -clocks clk_core
