layout-13: the copied-gate tree with the divider move, at 7bb5045
=================================================================

``make signoff THREADS=14`` in a fresh clone at 7bb5045 with an empty build
folder, 15:42:31 to 17:34:42 (1 h 52 min). Against layout-12 it adds the
divider's gate move, gates that step up to ``ICGx8DC`` and ``BUFx4f``
balance buffers (run tree-2, trials t4 and t5).

It ended in ``SIGNOFF PASS`` (28 passed; frozen, antenna, rebuilt, levels,
faults and record not applicable), and the own checks beside it passed (15
and 16 passed, 0 failed).

==================  ======  ====================================================
stage               ended   notes
==================  ======  ====================================================
detailed placement  16:01   the same ``3_place.odb`` as layout-12
clock tree, hold    16:17   ``clk_cfg`` 430.2 to 328.6 ps at SS by the divider
                            move; 3,919 func and 864 shift hold cells
global route        16:25   clock leaves 46.7 ps at SS at worst after two
                            passes, none over 47 ps; 1,321 hold buffers
detailed route      16:50   0 markers, 25 min
hold ECO            17:10   -4.36 ps at FF on three SI pins, no swap possible;
                            7 buffers, routed with 0 markers in 12 min 40 s
setup ECO           17:11   +1.15 ps at SS after 11 swaps
GDS                 17:14
sign-off            17:34
==================  ======  ====================================================

Hold cells are counted from the databases with ``flow/hold_cells.tcl`` (the
hold sessions' summary line undercounts, run layout-12).

=====================================  ===========  =========  =========
figure                                 release 1.0  layout-12  layout-13
=====================================  ===========  =========  =========
setup at SS (ps)                       +2.17        +2.27      +1.15
hold at FF, func and shift (ps)        +2.15, +0.42 +5.81,     +5.08,
                                                    +1.46      +4.60
clock-pin slew at TT (ps)              45.5         55.3       52.0
clk_core arrival at SS (ps)            443.4        288.3      291.8
clk_cfg arrival at SS (ps)             385.2        405.6      320.4
port-register skew at SS (ps)          40.7         31.1       34.0
func hold cells                        8,379        6,283      5,247
shift hold cells                       551          977        864
placed cells                           66,229       64,854     63,777
cell area (um2)                        --           10,541.5   10,599.9
wire length (um)                       644,854      631,154    632,991
IR drop                                1.07%        1.08%      1.09%
power (mW)                             33.79        37.21      37.13
of it clock network (mW)               4.69         8.10       8.01
=====================================  ===========  =========  =========

The buffer hold ECO, which stopped on DRT-1231 in layouts 5, 6 and 7,
routed its 7 buffers clean here in one round.

Layout-13 is not released either. The smaller balance buffers took 0.1 mW
off the clock network, about what the stronger gates put back, and the
network still takes 8.01 mW, because every tree buffer sits above a gate
(run tree-3). Views, ``make handoff-check`` and ``signoff run --release``
were not run.
