# Functional mode of the mailbox engine
set_units -time ps -capacitance fF

# clk_core
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg
# The divided clock is named on the output of the clock gate that
# clk_cfg_en enables. We find that gate through its enable, because its
# instance name follows the RTL hierarchy and port buffers may sit between.
set divider_gate {}
foreach cell [get_fanout -from [get_ports clk_cfg_en] -flat -only_cells] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend divider_gate $cell
    }
}
if {[llength $divider_gate] != 1} {
    error "func.sdc: expected one clock gate behind clk_cfg_en, found [llength $divider_gate]"
}
set divider_output [get_pins [get_full_name $divider_gate]/GCLK]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 5} $divider_output
set_clock_uncertainty -setup 35 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views have a typical corner only, so their delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Test inputs
# scan_en is held low by the tester in functional operation. Holding it here
# takes the scan multiplexers and the gates' test enables out of every path.
set_case_analysis 0 [get_ports scan_en]

# Scan inputs of the flops
# With scan_en held low every scan flop takes D, so nothing that a register
# launches reaches another through SI in this mode. The kit's scan flop times
# SI whatever SE is, so those checks are removed here and kept in shift mode.
# checks/scan_enable.tcl proves that every SE pin follows scan_en through
# buffers alone. Paths from scan_in keep their checks. Before the flops are
# swapped there is no SI pin to name.
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {[llength $scan_inputs]} {
    set_false_path -from [all_registers] -to $scan_inputs
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Coherent port
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 765 [get_ports -filter "direction == input" coh_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" coh_*]
set_output_delay {*}$core_outside -max 765 [get_ports -filter "direction == output" coh_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" coh_*]

# Transport streams
set_input_delay {*}$core_outside -max 530 [get_ports -filter "direction == input" {rx_* tx_*}]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" {rx_* tx_*}]
set_output_delay {*}$core_outside -max 530 [get_ports -filter "direction == output" {rx_* tx_*}]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" {rx_* tx_*}]

# Divider phase
set_input_delay {*}$core_outside -max 530 [get_ports clk_cfg_en]
set_input_delay {*}$core_outside -min 0 [get_ports clk_cfg_en]

# AXI4-Lite
set cfg_outside [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_outside -max 940 [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == input" cfg_*]
set_output_delay {*}$cfg_outside -max 940 [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == output" cfg_*]

# Scan ports
# The chains only shift in shift mode, but scan_out follows a working flop
# here too. Both ports keep the 40% outside that the tester has in shift mode.
set scan_outside [expr {0.4 * 1176}]
set_input_delay {*}$core_outside -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Resets
# Both resets are asynchronous at the pin and are sampled by the first stage
# of a two-stage synchronizer. We bound that wire to one core period so the
# reset lands within a cycle, and drop the hold check, which has no meaning
# for an asynchronous input. The zero input delays only give the pins a clock,
# so that the first stages count as constrained. The bound replaces their
# setup check.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
