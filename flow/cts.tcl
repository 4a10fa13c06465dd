# Clock tree and setup repair at the slow corner
set corners SS
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]

set step $::env(CTS_STEP)

if {$step eq "tree"} {
    read_db $out/3_place.odb
    read_constraints $::env(SDC_FILE)
} else {
    read_db $out/4_2_0_cts_repair.odb
}
source [file join [file dirname [info script]] supplies.tcl]
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires
# The platform's clock estimate (51 ohm/um) is the thin layers'. The tree is
# routed on M4 to M7, and M5's 19 ohm/um is the one that the router gives it.
set_wire_rc -clock -layer M5

if {$step eq "tree"} {
    # The copies of a gate are legalized before the tree is built. On
    # copies left where they were put, two of them on the same spot as
    # another cell, the tree builder took 1,396 of 1,398 gate sinks and left
    # the other two unclocked.
    set spare_clock_step detach
    source [file join [file dirname [info script]] spare_clocks.tcl]
    source [file join [file dirname [info script]] gate_split.tcl]
    detailed_placement

    # Nets that get a tree
    # The tree builder buffers only the nets that it is given: clk_core, the
    # divided clock's gate, and every gate with more than $gate_tree_loads
    # registers, so that a gate's subtree stops with it. The names go as one
    # string, since a Tcl list braces the names with brackets in them and the
    # tree builder then found none of them (CTS-0056).
    set divider [sta::sta_to_db_inst [get_cells -of_objects [get_property [get_clocks clk_cfg] sources]]]
    set divider_net [[$divider findITerm GCLK] getNet]
    set tree_nets [list clk_core [$divider_net getName]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst eq $divider || ![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {[llength [$net getITerms]] > $gate_tree_loads + 1} {
            lappend tree_nets [$net getName]
        }
    }
    puts "cts: trees on [llength $tree_nets] nets"

    # Tree
    # The tree builder finds no clk_core path through the divided clock's
    # registers (CTS-0179) and then put 29 delay buffers ahead of the divider's
    # gate, 500 ps of skew against clk_core. Without clk_cfg the divider is one
    # more clock gate of clk_core, and its registers are balanced with the rest.
    # The constraints are read again in full once the tree is built.
    delete_generated_clock [get_clocks clk_cfg]
    clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer \
        -sink_clustering_buffer $cts_leaf_buffer -dont_use_dummy_load \
        -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
        -sink_clustering_max_diameter $cts_cluster_diameter \
        -macro_clustering_size $cts_gate_cluster_size \
        -macro_clustering_max_diameter $cts_gate_cluster_diameter \
        -repair_clock_nets -clk_nets [join $tree_nets]
    set spare_clock_step attach
    source [file join [file dirname [info script]] spare_clocks.tcl]
    write_db $out/4_1_cts_tree.odb
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin {CLK clk} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
                error "cts: [$inst getName]/$pin left without a clock"
            }
        }
    }

    # Constraints on the built tree
    # Port delays now count from the registers' mean arrival, so the SDC is read
    # again with the tree marked as built.
    set ::clock_tree_built 1
    estimate_parasitics -placement
    read_constraints $::env(SDC_FILE)
    report_cts -out_file $out/4_cts_tree.rpt
    source [file join [file dirname [info script]] clock_drivers.tcl]
    estimate_parasitics -placement
    source [file join [file dirname [info script]] port_skew.tcl]
    estimate_parasitics -placement
    report_clock_skew -digits 1

    # Scan order on the built tree, ahead of repair so that the new scan nets are
    # buffered with the rest
    source [file join [file dirname [info script]] scan_reorder.tcl]
    estimate_parasitics -placement

    # Repair
    # Case analysis holds scan_en, and the resizer leaves a constant net alone, so
    # its 15,000 loads were still on the port's buffer. The net is repaired with
    # the case analysis lifted, once the tree is built so that the clock nets are
    # left to it.
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

    # Repair moves cells and loads the tree's nets, so the port registers are
    # checked once more.
    estimate_parasitics -placement
    source [file join [file dirname [info script]] port_skew.tcl]
    write_db $out/4_2_0_cts_repair.odb
    exit
}

# Legalization
# A session of its own, because optimize_mirroring placed differently from one
# database after the repairs in the same session (flow/place.tcl).
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set report $out/4_cts_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format summary >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_cell_usage -verbose -file $out/4_cts_cells.rpt

write_db $out/4_2_cts_setup.odb
