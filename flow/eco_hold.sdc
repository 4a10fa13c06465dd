# Functional constraints with the scan inputs timed, for the routed-layout
# hold ECO (flow/eco.tcl). Sign-off reads constraints/func.sdc itself.
#
# func.sdc cuts every path from a register to an SI pin, and shift mode times
# them. Their hold is the same in both modes, since the registers and the
# tree are clocked alike: on run layout-3's final layout, func.sdc without the
# cut gave the SI pins at FF exactly what the shift constraints gave (-7.34 ps
# at u_response_parser.g_queue_slot[1].index[3], the same six misses). So one
# session repairs hold for both modes, and its buffers are routed in one
# round. The cut is taken out of a copy of the text, which fails if the line
# is not found.
set handle [open constraints/func.sdc]
set eco_hold_text [read $handle]
close $handle
if {![regsub {\n\s*set_false_path -from \[all_registers\] -to \$scan_inputs\n} $eco_hold_text "\n" eco_hold_text]} {
    error "eco_hold.sdc: the scan input cut of constraints/func.sdc was not found"
}
eval $eco_hold_text
puts "eco_hold.sdc: functional constraints with [llength $scan_inputs] SI pins timed"
