# GDS of the final layout, streamed by the kit's def2stream.py
# Run as: tclsh flow/stream.tcl, with PLATFORM_TCL and OUT_DIR set
source $::env(PLATFORM_TCL)
set out $::env(OUT_DIR)

# The SRAM views of this release come without layout, so their cells stay
# empty in the GDS. Every other cell must find its layout.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=mailbox_engine -rd in_def=$out/6_final.def \
    -rd in_files=[join $gds_files] -rd seal_file= -rd layer_map= \
    -rd tech_file=$lyt -rd out_file=$out/6_final.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
