# Fill, final database, netlist, parasitics and slow-corner reports
set corners SS
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]

read_db $out/5_3_eco.odb
set ::clock_tree_built 1
source $rc_script

# Fill
# Only fillers without metal above the rails go in after routing, so that no
# wire can be crowded. Decap would add M1 shapes.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Views
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v
write_abstract_lef -bloat_occupied_layers $out/6_final.lef

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
# The constraints come after the parasitics (flow/common.tcl, read_constraints).
read_constraints $::env(SDC_FILE)

# Reports
set report $out/6_final_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format summary >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_cell_usage -verbose -file $out/6_final_cells.rpt
utl::redirectFileBegin $out/6_final_area.rpt
report_design_area
utl::redirectFileEnd
