layout-12: the copied-gate tree at 7bfd5b4, from an empty build folder
======================================================================

``make signoff THREADS=14`` in a fresh clone at 7bfd5b4 with an empty build
folder, 14:08:04 to 15:36:10, the first run of the tree that copies each
clock gate to its registers (plan, section Clock tree; run tree-2, trial
t3). A second clone ran ``make global-route THREADS=14`` at the same commit
from its own empty folder beside it, 14:08:07 to 14:46:08, for run
repeat-1.

It ended in ``SIGNOFF PASS`` (28 passed; frozen, antenna, rebuilt, levels,
faults and record not applicable), and the own checks beside it passed (15
and 16 passed, 0 failed). The whole run took 1 h 28 min, against 2 h 43 min
for layout-9.

==================  ======  ====================================================
stage               ended   notes
==================  ======  ====================================================
global placement    14:18
detailed placement  14:22   ``3_place.odb`` 724e7503, as in every session that
                            reads the repaired database (run repeat-1)
clock tree, hold    14:35   1,288 gate copies; func hold -98.94 ps, 4,912
                            buffers; shift -84.18 ps, 977 delay cells
global route        14:45   clock leaves 80.8 ps at SS at worst after four
                            passes, 115 over 47 ps, all driven by ICGx5 copies
                            (left alone); hold at FF -14.36 ps, 1,371 buffers; setup
                            -3.70 to +5.20 ps
detailed route      15:08   0 markers, 20 min 22 s (layout-9: 1 h 15 min)
hold ECO            15:10   1.46 ps at worst, nothing to do
setup ECO           15:11   -14.87 to +2.27 ps by 10 swaps, 1 slew swap
GDS                 15:14
sign-off            15:36
==================  ======  ====================================================

The tree stage's figures are trial t3's line for line, since t3 ran the same
scripts on the same placement.

Sign-off figures against release 1.0 (layout-9, sign-off of layout-10 for
power):

=====================================  =================  =================
figure                                 release 1.0        layout-12
=====================================  =================  =================
setup at SS                            +2.17 ps           +2.27 ps
hold at FF, func and shift             +2.15, +0.42 ps    +5.81, +1.46 ps
clock-pin slew at TT                   45.5 ps            55.3 ps
clk_core arrival at SS (mean)          443.4 ps           288.3 ps
port-register skew at SS (bar 58.8)    40.7 ps            31.1 ps
placed cells                           66,229             64,854
cell area                              (not recorded)     10,541.5 um2
wire length                            644,854 um         631,154 um
IR drop                                1.07%              1.08%
power in the bench workload            33.79 mW           37.21 mW
of it clock network                    4.69 mW            8.10 mW
of it SRAMs                            22.21 mW           22.21 mW
=====================================  =================  =================

Our own clock report on the final layout (``make clock-reports``) puts the
``clk_core`` port registers at 291.5 ps mean at SS (261.4 to 319.4 ps) and
176.9 ps at FF (152.4 to 200.1 ps), and ``clk_cfg``'s registers at 405.6 ps,
117 ps after ``clk_core``'s.

Power
-----

The run is not a release, because it costs power. Outside the SRAMs the
block takes 15.00 mW against 11.58 mW. By sign-off's instance table the tree
builder's 681 buffers take 5.95 mW (release 1.0's 2,102 took 4.29 mW), the
213 balance buffers 1.26 mW (0.15 mW) and the 1,423 gates 0.84 mW
(0.06 mW). In release 1.0 most of the tree sat below the gates and stopped
with them; now every tree buffer sits above a gate and runs every cycle,
and only the last 16 registers of a group stop. The balance buffers are
``BUFx12f``, each driving one gate pin.

Left open
---------

* The leaves driven by ICGx5 copies read up to 80.8 ps at SS on
  global-route parasitics, and the clock-pin slew came out at 55.3 ps at TT
  against the limit of 60 ps. The commit after this run steps gates up to
  ``ICGx8DC`` (run tree-2, trial t5: no leaf over 47 ps at SS at global
  route).
* ``clk_cfg`` arrives 117 ps after ``clk_core`` at SS, which costs hold cells
  into the register file in shift mode. Trial t4 moves the divider's gate.
* Func hold cells, tree stage and global route together, come to 6,283
  (4,912 and 1,371) against the aim of 4,000, and shift cells to 977
  against 1,000. The hold sessions' own summary line undercounts here: it
  reads 447 buffers in shift mode and 1 at global route, where the
  databases differ by 977 and 1,371 cells (``make tree-breakdown``, run
  tree-3), so the counts above are the databases'.
* Views, ``make handoff-check`` and ``signoff run --release`` were not run
  on this layout, since it is not released.
