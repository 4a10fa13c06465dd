layout-15: release 1.1, at 2031ca8
==================================

``make signoff THREADS=14`` in a fresh clone at 2031ca8 with an empty build
folder, 00:16:55 to 03:26:37 (3 h 9 min 42 s, peak resident memory
30.4 GB), on a machine that replaced the one of layouts 12 to 14. 2031ca8
is 9e61d91 (layout-14) with records and one comment in
``flow/layout_settings.tcl`` changed, so the flow is layout-14's.

It ended in ``SIGNOFF PASS`` (28 passed; frozen, antenna, rebuilt, levels,
faults and record not applicable), and the own checks beside it passed (15
passed, 0 failed, and 16 passed, 0 failed in the scan shift simulation).
This run is the database of release 1.1. In the run's clone, beside each
other: ``signoff run signoff/mailbox_engine.toml --release -j 4 --out
build/signoff-release``, 03:28:20 to 03:56:30, ended in ``SIGNOFF PASS
mailbox_engine: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` (the record check compares with the ``runs/signoff.csv``
that this run wrote); ``make handoff-check THREADS=4``, 03:28:20 to
03:39:43, passed (integration notes, section Views); ``make
tree-breakdown THREADS=2`` and ``tests/rebank_figures.sh`` on the run's
folders, both passing; ``make picture`` gave the README's picture.

==================  ========  ==================================================
stage               ended     notes
==================  ========  ==================================================
synthesis           00:17:29  50,873 cells (45,736 without buffers and ties)
floorplan           00:18:22
global placement    00:31:35
detailed placement  00:36:17  ``3_place.odb`` 724e7503, the MD5 of layouts 12,
                              13 and 14
clock tree, hold    00:49:14  4,289 func hold buffers (worst -40.37 ps before,
                              +10.03 ps after), 19 shift cells
                              (-30.83 ps before)
global route        00:57:42  clock leaves from 65.0 ps at SS to 46.7 ps after
                              four passes, 18 drivers made stronger and one
                              leaf split; 1,126 hold buffers (-6.90 ps before,
                              +11.11 ps after)
detailed route      03:03:29  0 markers after 8 iterations, 2 h 2 min 5 s of
                              iterations (below)
hold ECO            03:05:34  worst 1.83 ps at FF on extracted parasitics with
                              the SI pins timed, nothing to repair; the swap
                              step found 5 paths under 4 ps and no cell to swap
setup ECO           03:06:40  -41.02 ps at SS before it, +0.88 ps after 5 cells
                              swapped to another threshold voltage; outputs at
                              the top 27.08 ps at worst (``coh_snprsp_data[34]``)
finish              03:08:48  ``6_final.odb``, ``6_final.gds``
sign-off            03:26:37  ``SIGNOFF PASS``
==================  ========  ==================================================

MD5 (first 8 digits) of the stage files, for later runs to compare with:

=========================  ========  =========================  ========
file                       MD5       file                       MD5
=========================  ========  =========================  ========
``1_synth.v``              5f42bb61  ``4_3_cts_hold.odb``       c50ec481
``2_floorplan.odb``        4efad154  ``4_cts.odb``              9765697d
``3_1_place_gp.odb``       8c024d05  ``5_1_1_grt_setup.odb``    ed7baff7
``3_2_place_repair.odb``   e8594c83  ``5_1_2_grt_hold.odb``     80e2fb31
``3_place.odb``            724e7503  ``5_1_grt.odb``            6d126c3d
``4_1_cts_tree.odb``       984269c3  ``4_2_cts_setup.odb``      46ffb6ed
=========================  ========  =========================  ========

Layout-14's stage files are gone with its machine, so only its recorded
figures can be compared. Every figure that sign-off wrote to
``runs/signoff.csv`` is layout-14's, and so are the hold buffers of each
stage, the clock-leaf passes, the router's markers after each of its eight
iterations (23,734, 3,529, 2,418, 124, 16, 3, 3, 0) and the ECO lines. So
the flow made the same layout on two machines; the final databases were
not compared by checksum.

Detailed routing, iteration by iteration (DRT-0267 elapsed times):

=========  =======  ===========
iteration  markers  time
=========  =======  ===========
0          23,734   21 min 5 s
1          3,529    32 min 31 s
2          2,418    28 min 6 s
3          124      16 min 6 s
4          16       7 min 16 s
5          3        3 min 57 s
6          3        2 min 11 s
7          0        10 min 46 s
=========  =======  ===========

Sign-off's figures (``report.json``) against release 1.0:

==================================  =================  =================
figure                              release 1.0        layout-15
==================================  =================  =================
setup at SS (ps)                    +2.17              +0.88
setup at TT / FF (ps)               +128.3 / +194.8    +150.6 / +210.0
hold at FF, func / shift (ps)       +2.15 / +0.42      +2.25 / +1.83
clock-pin slew at TT (ps)           45.5               35.1
clk_core arrival at SS / FF (ps)    443.4 / --         311.4 / 182.9
clk_cfg arrival at SS (ps)          385.2              374.8
clk_core port skew, SS / FF (ps)    40.7 / --          37.9 / 29.3
clk_cfg port skew at SS (ps)        --                 70.4 (bar 117.6)
placed cells                        66,229             63,865
SLVT cells (own check)              720 (1.1%)         530 (0.8%)
cell area (um2)                     10,520.2           10,469.8
wire length (um)                    644,854            624,727
IR drop                             1.07%              1.23% (8.6 mV)
power (mW)                          33.79              32.86
of it outside the SRAMs (mW)        11.58              10.66
of it clock network (mW)            4.69               3.84
==================================  =================  =================

``flow/clock_report.tcl`` on the final layout (``make clock-reports``,
extracted parasitics, one corner a session), against the tree stage:

=============================  ======  ===========  ================  ================
registers                      corner  tree stage   final mean (ps)   final spread (ps)
                                       mean (ps)
=============================  ======  ===========  ================  ================
``clk_core`` port (2,126)      SS      324.9        314.4             -28.8 to +34.9
``clk_core`` port (2,126)      FF      191.2        185.8             -21.0 to +26.4
``clk_core`` banks (11)        SS      289.7        278.5             -47.9 to +47.2
``clk_core`` banks (11)        FF      165.5        158.3             -30.5 to +23.7
``clk_cfg`` port (98)          SS      328.4        322.4             -17.9 to +24.0
``clk_cfg`` all (306)          SS      376.0        374.8             -70.3 to +54.5
=============================  ======  ===========  ================  ================

The port registers of ``clk_core`` spread up to 34.9 ps from their mean at
SS, over the plan's 30 ps. The latest is ``u_stream_transmit.tx_tdata[441]``
(sign-off's worst pin as well), whose path at the tree stage the plan
breaks down in section Clock tree: the leaf that feeds its gate and the
gate's subtree are over their budgets. The port-skew step found no leaf
for two gates at the tree stage (``u_register_file.u_read_gate.u_icg``,
33 port registers 24.9 ps late, and
``u_stream_transmit.u_output_gate.u_icg_clone3``, 16 port registers
22.1 ps early). The banks sit 35.9 ps
before the port registers at SS on average, where the plan asks about 40.

``clk_cfg`` is 63 ps after ``clk_core`` in sign-off's figure, which is the
mean of all 306 of its registers. Its 98 port registers, which the divider
step aims at, sit at 322.4 ps, 8.0 ps after ``clk_core``'s port registers.
A walk of the final database from the divider's gate
(``u_clk_cfg_gate.u_icg``) finds 78 registers on the divider's own tree
and 228 behind one of the register file's 25 gates (8 to 33 registers
each). On this tree each of those gates, having more than 4 registers,
drives a subtree of its own, and their registers arrive up to 429.3 ps;
in layout-13 the copies drove them directly, and all 306 averaged 320.4 ps.
Run layout-14's record said this had not been traced; the walk is as far
as it was traced here, and the delay of those subtrees was not measured
segment by segment.

Hold slack, routed less global route
------------------------------------

``make hold-delta THREADS=2`` in the run's clone (``flow/hold_delta.tcl``,
added after the release commit; it reads only the run's databases) timed
hold at FF with ``flow/eco_hold.sdc`` on ``5_1_grt.odb`` with global-route
parasitics and on ``5_route.odb`` (the same cells) with its extracted
parasitics, pin by pin, without the extra uncertainty that global route's
hold step adds at the macros and at ``command_read_data``. Routed less
global-route slack, in ps, of the pins under a given global-route slack:

=====================  ======  ======  =====  =====  ======
pins                   count   median  5%     1%     worst
=====================  ======  ======  =====  =====  ======
under 20 ps: register  604     +1.73   -3.05  -4.71  -7.29
under 20 ps: SI        591     -0.36   -2.26  -3.62  -4.50
under 20 ps: macro     3       -2.76   -3.07  -3.07  -3.07
under 40 ps: register  4,646   -0.85   -5.21  -9.80  -15.92
under 40 ps: SI        11,575  -0.71   -2.17  -3.94  -11.05
under 40 ps: macro     508     -1.76   -4.52  -6.28  -9.02
=====================  ======  ======  =====  =====  ======

The worst differences (-12.8 to -15.9 ps) are at coherent-port slot data
registers that start 32 to 40 ps up on global route and end 17 to 27 ps
up. Of the pins that global route's hold step worked on (under 20 ps), none
lost more than 7.29 ps once routed (``u_register_file.g_table_data_byte[2].
value[2]``, which ends at +2.25 ps, the layout's worst func hold), and the
macro pins at most 9.02 ps of any under 40 ps. Release 1.0's tree lost up
to 18 ps at the macros and 11 ps at the registers (run layout-6, in
``flow/grt_hold.tcl``), and global route still repairs to 15 ps at the
registers and 22 ps at the macros. On this tree those margins are larger
than its routed deltas. By these deltas, margins of about 8 ps at the
registers and 10 ps at the macros would have left no pin under 0 once
routed, but a smaller margin repairs fewer pins and gives another layout
with deltas of its own, so only a run can show it. The tree stage's
12 ps margin on placement parasitics, which adds 4,289 of the 5,415 func
hold cells, was not measured this way. Neither margin was changed, because
a change needs a layout run of its own (design review, section Release 1.1
work, case R12).
