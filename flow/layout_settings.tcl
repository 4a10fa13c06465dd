# Settings from the clock tree on

# Clock tree
# BUFx12f in LVT drives the tree. It keeps the insertion delay near 300 ps at
# this size, and LVT leaves SLVT to timing repair.
set cts_buffer BUFx12f_ASAP7_75t_L
# Sign-off limits clock pins to 60 ps at TT. Leaves of 20 sinks within 40 um
# gave up to 64.5 ps on the routed layout of run layout-2 (65 ps at SS on
# placement parasitics, from a driver at 41 ps: the leaf wire's share), so
# leaves are smaller.
set cts_cluster_size 16
set cts_cluster_diameter 30
# Leaves are BUFx4f, and the tree adds no dummy loads. In run layout-13 the
# tree's 454 buffers were all BUFx12f and took 6.28 mW in the bench
# workload, 2.39 mW of it their own internal power; leaves of BUFx4f took
# the flow's estimate of power outside the macros from 13.57 to 11.74 mW on
# the same tree stage (run tree-4, trials p3a and p3b).
set cts_leaf_buffer BUFx4f_ASAP7_75t_L

# Clock gates
# A gate with more registers than this, or spread wider (um, x plus y), is
# split into copies that each drive a group of its registers
# (flow/gate_split.tcl), and a gate with more than $gate_tree_loads
# registers gets a subtree of its own that stops with it. Gates copied to
# groups of 16 that drove their registers themselves (run layout-13) put
# every tree buffer ahead of a gate, where it runs every cycle: the clock
# network took 8.01 mW against release 1.0's 4.69 mW. The copies are sinks
# of the main tree, clustered like registers rather than the tree
# builder's default for gates (4 within 84 um).
set gate_group_size 64
set gate_group_diameter 50.0
set gate_tree_loads 4
set cts_gate_cluster_size 8
set cts_gate_cluster_diameter 30

# Free registers: buffers at the top of their branch while their mean is
# more than this band (ps, SS) before the gated registers' mean
# (flow/tree_balance.tcl). The coherent port's input registers are free, and
# a 5 ps band put them 25 ps after the port registers' mean on a trial tree,
# where each input needed five hold buffers.
set tree_balance_band 15.0
set tree_balance_buffers 6

# Port registers
# Sign-off holds them within 30 ps of their mean. Those beyond 20 ps move to
# a leaf within 10 ps of the mean, at most three to a leaf in each pass. A
# register may go 80 um, and a clock gate only 30 um, because its weak output
# drives the root of its own tree and a long input wire slowed it.
set port_skew_band 20.0
set port_skew_reach 80.0
set port_skew_gate_reach 30.0
set port_skew_loads 3

# Clock gates
# A gate's output slew at SS on placement parasitics, above which it gets a
# stronger cell once the tree is built (flow/clock_drivers.tcl), and the
# sizes it steps through. A gate with at most gate_tree_loads registers
# drives them itself, and one with more drives the root of its own subtree.
# Where a gate copy drove up to 16 registers itself, ICGx5 still gave 72 ps
# there and 81 ps on global-route parasitics (run layout-12), so the ladder
# goes on to the kit's DC gates (46 ps at 23 fF at SS against 74 ps), whose
# extra output IQ is left open.
set gate_output_slew 35.0
set gate_ladder {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}

# Gate subtrees: a gate whose registers arrive more than this band (ps, SS,
# placement parasitics) before the mean of all clk_core registers gets clock
# buffers ahead of it, at most this many (flow/gate_balance.tcl)
set gate_balance_band 15.0
set gate_balance_buffers 8

# A balance buffer drives one gate's clock pin and never stops. As BUFx12f,
# the 213 of run layout-12 took 1.26 mW in the bench workload; BUFx2 in
# place of BUFx4f took the tree stage's estimate outside the macros from
# 10.87 to 10.73 mW (run tree-4, trials p3d and p3e).
set gate_balance_buffer BUFx2_ASAP7_75t_L

# Macro clocks: each macro's clock is aimed this lead (ps, SS, placement
# parasitics) before the mean arrival at the registers that capture its read
# data, within the band, by moving its gate to a tree net within the reach
# (um) or by a chain of at most this many clock buffers
set macro_clock_band 15.0
set macro_clock_buffers 12
set bank_clock_lead 40.0
set bank_clock_reach 60.0

# Divided clock: its gate may move this far (um) to a tree net that brings
# clk_cfg's registers to clk_core's mean (flow/clock_drivers.tcl)
set divider_reach 60.0

# Scan order on the tree
# Chains are reordered in windows this wide (um) along their band. In run
# layout-3's tree, a hop to another clock gate held at FF with the 12 ps
# margin when the capturing gate's clock arrived 20 ps or more before the
# launching one's at SS. A hop up by more than $lockup_skew ps at SS gets a
# lockup latch, and the hops between (about one hold cell each) are left to
# hold repair.
set scan_window 40.0
set scan_safe_step 20.0
set lockup_skew 10.0
set lockup_cell DLLx1_ASAP7_75t_R

# Shift-mode hold repair may use the kit's delay cells, which the dont_use
# list bars everywhere else (flow/hold.tcl).
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Repair margins (ps, and percent of the slew limit)
# Routed parasitics gave about 220 data and scan pins up to 381 ps at SS
# against the 320 ps limit in run layout-2, after repair on global-route
# parasitics without a margin.
# The tree stage's hold margin only spares global route some work, since
# global route repairs hold again on better parasitics. On release 1.1's
# databases the tree stage's FF hold slack was within 0.8 ps of global
# route's at the median, and 12 ps there cost 4,289 func and 661 shift cells
# (run hold-2). At 4 ps the tree stage and global route together took 3,326.
set setup_margin 5
set hold_margin 4
set ss_hold_margin 5
set slew_margin 25

# Routed-layout ECO: hold margin at FF on extracted parasitics (ps), and
# routing rounds allowed when the router stops on a pin without access
set eco_hold_margin 4
set eco_route_rounds 3

# Global route
set route_adjustment 0.25

# Fill
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
