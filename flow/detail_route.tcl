# Detailed routing on the global route's guides
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $out/5_1_grt.odb
read_guides $out/5_1_route.guide
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $out/5_2_route_drc.rpt -droute_end_iter 12 -verbose 1
write_db $out/5_route.odb
