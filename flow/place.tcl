# Placement of the mailbox engine
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# Run with PLACE_STEP=global, then repair, then legal. PLACE_TIMING_DRIVEN=0
# leaves out the timing weights.
set step $::env(PLACE_STEP)

switch $step {
    global { read_db $out/2_floorplan.odb }
    repair { read_db $out/3_1_place_gp.odb }
    legal { read_db $out/3_2_place_repair.odb }
}
read_constraints $::env(SDC_FILE)
source [file join [file dirname [info script]] supplies.tcl]
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

if {$step eq "global"} {
    source [file join [file dirname [info script]] scan_swap.tcl]

    # A coarse first pass without the pins gives the pin placer real cell
    # positions.
    global_placement -skip_io -density $place_density -overflow 0.3
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

    # The timing-driven passes only weight nets. Their trial repairs are
    # dropped, so the netlist stays the synthesized one until repair_design.
    if {$::env(PLACE_TIMING_DRIVEN)} {
        global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
    } else {
        global_placement -density $place_density
    }

    # The pins are placed again on the final placement, within the same
    # regions. On the round-robin netlist this cut the port nets' length
    # from 21,851 to 19,000 um and left the port inputs' slack as it was.
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
    source [file join [file dirname [info script]] scan_stitch.tcl]
    source [file join [file dirname [info script]] spares.tcl]
    global_connect
    source [file join [file dirname [info script]] gate.tcl]
    write_db $out/3_1_place_gp.odb
    exit
}

if {$step eq "repair"} {
    # Ports and electrical repair
    # buffer_ports skips inputs under case analysis, so scan_en gets its
    # buffer by hand.
    estimate_parasitics -placement
    buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
    set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$scan_enable getName]] \
        -buffer_name scan_en_input_buffer -net_name scan_en_buffered
    repair_design

    # Setup repair at placement
    # The flow repairs timing here, on placement parasitics, so that the
    # clock tree starts from a design within a few percent of the period.
    repair_timing -setup -skip_pin_swap
    global_connect
    write_db $out/3_2_place_repair.odb
    exit
}

# Detailed placement
# optimize_mirroring gave three different placements from one database in
# sessions that had run the repairs before it (runs layout-8 to layout-11),
# and the same one every time in a session that read the database first. So
# legalization runs in a session of its own.
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
estimate_parasitics -placement
set report $out/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
utl::redirectFileBegin $out/3_place_area.rpt
report_design_area
utl::redirectFileEnd
report_cell_usage -verbose -file $out/3_place_cells.rpt

write_db $out/3_place.odb
