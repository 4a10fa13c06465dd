# Settings from the clock tree on

# Clock tree
# BUFx12f in LVT drives the tree. It keeps the insertion delay near 300 ps at
# this size, and LVT leaves SLVT to timing repair.
set cts_buffer BUFx12f_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 40

# Port registers
# Sign-off holds them within 30 ps of their mean. Those beyond 20 ps move to
# a leaf within 10 ps of the mean, at most three to a leaf in each pass. A
# register may go 80 um, and a clock gate only 30 um, because its weak output
# drives the root of its own tree and a long input wire slowed it.
set port_skew_band 20.0
set port_skew_reach 80.0
set port_skew_gate_reach 30.0
set port_skew_loads 3

# Repair margins (ps)
set setup_margin 5
set hold_margin 12

# Global route
set route_adjustment 0.25

# Fill
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
