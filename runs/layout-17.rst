layout-17: the repaired RTL on the base with spare cells, signed off
====================================================================

``make signoff THREADS=14`` in a fresh clone at be5eb94 with an empty
build folder, 23:21:15 to 03:09:08 (3 h 48 min). be5eb94 has the RTL
repairs of 69507f2, the second hold session at global route (ce19599) and
the outline kept at RTL freeze; the rest is layout-16's flow. A first
start at ce19599 was stopped in global placement, because the CI dry run
at that commit showed the die at 29,926 um2 (design review, section
Verification from the documents, case V5).

The sign-off command ended in ``SIGNOFF PASS mailbox_engine: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record``. The
make target failed on one own check, the scan trace, which counted the 80
spare flops as registers that are not scan flops::

   scan_trace: FAIL 80 registers are not scan flops, for example spare_c00_dff_0 (DFFHQNx1_ASAP7_75t_R), ...

The check was wrong, not the layout: a spare flop that holds its state
through its own inverter and drives nothing is outside the function. From
07086a8 the trace sets such flops aside and still fails a spare flop whose
pins are moved into the logic (self-test case ``spare_used``). On this
run's final layout it passes (80 unused spares, 16 chains of 933 to 934
flops, 370 lockup latches) and the shift simulation passes (204 s); the
self-test on its placement passes 14 of 14. ``make own-checks
layout-checks`` at 07086a8 in the run's clone, on the same stage files,
then passed.

==================  ========  ==================================================
stage               ended     notes
==================  ========  ==================================================
synthesis           23:22     51,579 cells, 7,694.0 um2 of cells
floorplan           23:23     frozen outline, 53.17% utilization
global placement    23:37     58 spare clusters (22 with the extra mix),
                              966 spare cells
detailed placement  23:43
clock tree, hold    00:01     80 spare flops on leaf nets (22 free-running, 58
                              gated, farthest register 3.9 um); 3,237 func
                              and 452 shift hold cells
global route        00:15     first hold session -18.17 ps before, 1,062
                              cells, +7.50 ps on its incremental route;
                              second session on a fresh route -2.61 ps,
                              187 endpoints, 185 cells, +9.34 ps; setup
                              +5.37 ps at SS; 0 overflow, 32.14%, 744,395 um
detailed route      02:41     0 markers, 2 h 21 min, 615,873 um
hold ECO            02:44     +1.32 ps at FF on extracted parasitics, 4
                              paths under 4 ps with no cell to swap, no
                              repair, no routing
setup ECO           02:46     +8.38 ps at SS, no swap
finish, GDS         02:48
sign-off            03:09     ``SIGNOFF PASS``, 28 passed
==================  ========  ==================================================

The second hold session did what case R14 asked: a fresh global route of
the first session's database read -2.61 ps where that session's own route
had read +7.50 ps, and the 185 cells it added left the routed layout at
+1.32 ps at FF, so the buffer ECO, whose routing stopped on DRT-1231 in
layout-16, was not needed. The cost is 185 cells and about 2 minutes.

Sign-off figures
----------------

========================================  =================================
figure                                    layout-17
========================================  =================================
setup, SS / TT / FF                       +8.38 / +159.9 / +220.0 ps
hold, FF (func and shift)                 +1.32 ps
clock slew at register pins, TT           33.6 ps
port registers, clk_core, SS              32.8 ps about a mean of 310.4 ps
port registers, clk_core, FF              25.4 ps about 182.9 ps
clk_cfg port registers, SS                73.4 ps about 429.4 ps
placed cells                              64,323, 966 of them spares
func and shift hold cells                 4,484 (3,237 tree, 1,247 global
                                          route) and 452
SLVT share                                552 of 64,323 (0.9%)
power in the bench workload               32.70 mW, 22.21 mW in the SRAMs,
                                          10.49 mW outside them, 3.76 mW of
                                          clock network
static IR drop                            0.86% (6.0 mV)
bench                                     3.86 cycles a line, snoop 4 cycles
mutants                                   29 of 30, 20 of 20 in control
coverage                                  100% of lines and branches
========================================  =================================

Hold cells are counted by instance names between stage databases.
Against layout-16 the func hold cells rose from 4,352 to 4,484 and the
placed cells other than spares from 62,362 to 63,357 (the wrap searches
of the pickers add 888 cells after synthesis, run wrap-1). Power outside
the SRAMs is 10.49 mW against the aim of 10.42 mW.

After the run, on its files:

* ``signoff run signoff/mailbox_engine.toml --release`` at b69aedd (the
  testbench with the five new tests), ``-j 8``, 03:12 to 03:34: ``SIGNOFF
  PASS mailbox_engine: 29 passed`` (record 24 of 24 against this run's
  ``runs/signoff.csv``).
* ``make handoff-check THREADS=4`` at 07086a8 in the run's clone, 03:19 to
  03:32: PASS; every input meets hold at FF in both modes with the SDC's
  drivers (worst +2.87 ps at ``scan_in[12]`` in shift), macro check PASS.
* ``tests/rebank_figures.sh`` on the ``--release`` run's bench logs and
  this layout: PASS (snoop 4 cycles in every run, 3.86 cycles a line).
* ``make picture``: ``doc/layout.png``.
* The metal-only rehearsal on the final layout, which stopped on DRT-1231
  (run eco-metal-2).

Not done: a second run at the same flow, for the MD5 comparison of every
stage file, and ``make tree-breakdown``, so the clock pins inside the tree
were not measured on this layout.

MD5 (first 8 digits) of the stage files:

=========================  ========  =========================  ========
file                       MD5       file                       MD5
=========================  ========  =========================  ========
``1_synth.v``              73204833  ``5_1_1_grt_setup.odb``    819af838
``2_floorplan.odb``        2afb0008  ``5_1_2_grt_hold.odb``     a4f7caca
``3_1_place_gp.odb``       794f5bf2  ``5_1_3_grt_hold.odb``     46b9ec83
``3_2_place_repair.odb``   1aa3f91d  ``5_1_grt.odb``            d128f9b1
``3_place.odb``            d0a0eb7f  ``5_route.odb``            a00728aa
``4_1_cts_tree.odb``       947e79aa  ``5_3_1_eco_hold.odb``     76bbc593
``4_2_cts_setup.odb``      667bc6b1  ``5_3_eco.odb``            76bbc593
``4_3_cts_hold.odb``       8f577f7e  ``6_final.odb``            ba8bdc1d
``4_cts.odb``              bc06972d  ``6_final.gds``            f53416d8
=========================  ========  =========================  ========
