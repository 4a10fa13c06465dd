layout-18: release 1.2's layout built again, signed off with the new tests
===========================================================================

The flow of release 1.2 was run again in a fresh clone with an empty build
folder, to sign off with the testbench of run bench-4, whose gate-level runs
need the final netlist. ``make finish THREADS=14`` ran at 4d8ef6f, 01:14:20
to 04:37:48 (3 h 23 min). The clone was then brought to c5c7d11, which
changes only the testbench, its run list and documents, and ``make signoff
THREADS=14`` ran on the same build folder, 04:38 to 05:03. The stage stamps
showed no changed input, so no stage was redone. The flow's scripts, RTL and
constraints are those of be5eb94, which built layout-17.

=====================  ========  ============
stage                  ended     time (h:mm)
=====================  ========  ============
synthesis              01:15     0:00
global placement       01:27     0:12
detailed placement     01:33     0:05
clock tree and hold    01:52     0:18
global route           02:07     0:14
detailed route         04:29     2:22
ECO and finish         04:37     0:08
sign-off, own checks   05:03     0:25
=====================  ========  ============

The sign-off command ended in ``SIGNOFF PASS mailbox_engine: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record``, with
gatesim 24 of 24 (each of the twelve runs on the synthesized and the final
netlist, ``counters_reset`` and ``command_reset`` included), bench 15 of
15, mutants 29 of 30 and 20 of 20, and coverage 100% of lines and branches.
Every own check passed (``make own-checks layout-checks``). The figures
are layout-17's to the last digit: setup +8.38 ps at SS, hold +1.32 ps at
FF, 32.70 mW, 615,873 um, 64,323 placed cells. ``--record`` wrote
``runs/signoff.csv`` again with no change.

Every stage file has layout-17's MD5 except the GDS (first 8 digits):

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
``4_cts.odb``              bc06972d  ``6_final.gds``            74f238eb
=========================  ========  =========================  ========

The GDS differs because its library and structure headers carry the time
at which it was written (``2026-12-26 04:37:48`` here). Its content was not
compared with layout-17's GDS, which is not on this machine; it is written
from a final database with the same MD5.

``signoff run signoff/mailbox_engine.toml --release -j 7`` at c5c7d11 on
the same files, 05:03 to 05:36, ended in ``SIGNOFF PASS mailbox_engine: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``; its
record check compares the figures with ``runs/signoff.csv``.

Not done: ``make handoff-check`` and ``make tree-breakdown`` on this
layout.
