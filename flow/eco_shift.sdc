# Scan shift mode as the flow's timer must see it, for the shift hold ECO
# (flow/eco.tcl reads it in place of constraints/shift.sdc; sign-off reads
# constraints/shift.sdc itself)
#
# shift.sdc holds scan_en at 1 at the port. OpenSTA then passes no clock edge
# through the kit's ICG, whose SE follows scan_en, and every register behind a
# clock gate goes untimed in the flow, while sign-off times them (run
# layout-2: -111 ps at SS on SI pins). So only the scan flops' SE pins are held
# at 1, which is the same value (checks/scan_enable.tcl proves that each
# follows scan_en through buffers), and the gates' SE pins stay free. The tree
# stage's shift hold repair does the same in flow/hold.tcl.
source constraints/shift.sdc

unset_case_analysis [get_ports scan_en]
set eco_shift_flop_se {}
foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend eco_shift_flop_se $pin
    }
}
if {[llength $eco_shift_flop_se] == 0} {
    error "eco_shift.sdc: no scan flop SE pin to hold in shift mode"
}
set_case_analysis 1 $eco_shift_flop_se
puts "eco_shift.sdc: [llength $eco_shift_flop_se] scan flop SE pins held at 1, clock gates free"
