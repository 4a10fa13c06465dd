clock-slew-1: clock pin slew after the tree
===========================================

Run layout-3 had 4 of 14,911 clock pins over the 60 ps limit at TT, 69.6 ps at
worst at ``u_coherent_port.g_answer_slot[2].data[260]/CLK``. We measured every
leaf's worst sink slew on layout-3 three ways, one OpenROAD session a corner
and parasitics: placement parasitics on ``4_cts.odb`` (as the tree stage sees
it), global-route parasitics on ``5_1_grt.odb``, and the extracted final layout.
The routed figure reproduces sign-off's (69.59 ps, 4 pins over 60 ps).

=================================  ======  =====  =====  =====
TT, worst sink of each leaf        median  p90    p99    max
=================================  ======  =====  =====  =====
routed / placement estimate        1.05    1.14   1.30   1.50
routed / global-route estimate     0.94    1.00   1.09   1.27
=================================  ======  =====  =====  =====

The slowest leaf, ``clknet_leaf_7_u_coherent_port.g_answer_slot[2].slot_clock``,
carries 16 registers over a 95 x 10 um box, routed on 78 um of M4 and 44 um of
M3 and M2. Its BUFx12f gives 23.7 ps at its output, so the wire is at fault.
Placement parasitics read 52.1 ps there, global route 66.8 ps, and the routed
layout 69.6 ps.

``flow/clock_slew.tcl`` now runs at global route, before repair. It holds every
leaf to 47 ps at SS (60 ps over the worst ratio of 1.27; the session loads SS
alone, which is never faster than TT). A leaf whose wire gives more than three
quarters of that is split in two halves, each buffer moved to the middle of
its half at the same depth. Otherwise its driver steps up from BUFx12f to
BUFx16f to BUFx24. Each of at most two passes routes the whole design again,
since the incremental router put the nets it routed again on M2 and M3
whatever the clock layers, and their slew rose by up to a half.

Run on a copy of layout-3's ``4_cts.odb`` with the real ``flow/global_route.tcl``
at 2 threads:

===========================================  ===================  ===================
figure, global-route parasitics              layout-3 ``5_1_grt``  with the step
===========================================  ===================  ===================
worst clock pin, TT                          66.8 ps              46.1 ps
pins over 54 / 60 ps, TT                     15 / 6               0 / 0
worst clock pin, SS                          73.7 ps              50.8 ps
port registers at SS, spread about the mean  +/-21.9 ps           +/-22.1 ps
setup at SS after repair                     +5.32 ps             +5.15 ps
hold at SS after repair                      +32.15 ps            +24.11 ps
===========================================  ===================  ===================

The step made 15 drivers stronger and split 9 leaves. From the worst
routed-to-global-route ratio the routed worst would be 58.6 ps at TT; this is
an estimate, since neither detailed routing nor sign-off was run on it. Hold at
FF after the step was not measured; the hold ECO after routing sees it.

The same runs showed that ``flow/global_route.tcl`` opened its incremental
session after the legalizer, so the moves of the last repair were never routed
again: layout-3's ``5_1_grt.odb`` has 976 pins without a route (EST-0026, all
on data nets). The session now opens before the legalizer.
