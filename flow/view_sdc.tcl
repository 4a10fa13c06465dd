# Hand-off constraints of one mode at one corner
source $::env(PLATFORM_TCL)
set out $::env(OUT_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $out/6_final.odb
set ::clock_tree_built 1

# The delivered SDC is the block's own, set_driving_cell included, so the
# integrator times the inputs with the driver that sign-off assumed. The
# timing view is written without it (flow/views.tcl).
# The constraints come after the parasitics (flow/common.tcl, read_constraints).
read_spef $out/6_final.spef
read_sdc constraints/$mode.sdc
file mkdir $out/views
write_sdc -no_timestamp $out/views/mailbox_engine_${mode}_$corner.sdc
report_clock_latency -clocks clk_core
