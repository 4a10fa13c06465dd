# Scan shift mode of the mailbox engine
set_units -time ps -capacitance fF

# clk_core
# scan_en opens every clock gate, so this one clock reaches every register,
# the register file included.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views have a typical corner only, so their delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Test inputs
# The tester holds scan_en high through the shift. That selects every scan
# input and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
