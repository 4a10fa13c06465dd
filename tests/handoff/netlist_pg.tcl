# Netlist with supplies (OpenSTA)
source $::env(PLATFORM_TCL)
source $::env(HANDOFF_LIBS)
foreach lib [concat $libs(SS) $macro_libs] {
    read_liberty $lib
}
puts "handoff: views from here"

read_verilog $::env(HANDOFF_DIR)/mailbox_engine_pg.v
link_design mailbox_engine
puts "handoff: instances [sta::network_leaf_instance_count]"
foreach supply {VDD VSS} {
    puts "handoff: supply $supply [llength [get_ports -quiet $supply]]"
}
