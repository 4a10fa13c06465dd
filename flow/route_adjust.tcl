# Global-route capacity held back on each layer, for every session that
# routes globally (flow/global_route.tcl, flow/grt_hold.tcl)
# In runs layout-1 and layout-2 the first iteration of detailed routing left
# most of its 26,383 markers on M2 (7,323 end-of-line keep-out, 2,587 shorts)
# and M3, while M6 and M7 carried 35,402 and 11,800 um of 576,042. The flat
# 0.25 of those runs ($route_adjustment) gives way to more held back on M2 to
# M4, which moves wires up to M5 to M7.
foreach {layer adjustment} {M2 0.55 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2} {
    set_global_routing_layer_adjustment $layer $adjustment
}
