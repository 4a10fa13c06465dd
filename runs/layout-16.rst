layout-16: the first base with spare cells, stopped at the hold ECO
=====================================================================

``make signoff THREADS=14`` in a fresh clone at cab809f with an empty
build folder, 05:42:52 to 10:24:38 (4 h 41 min, peak resident memory
31.7 GB). cab809f is release 1.1's flow with spare cells after global
placement (``flow/spares.tcl``, ``flow/spare_clocks.tcl``), the hold
margins of run hold-2b (tree stage 4 ps, global route 10 ps everywhere)
and the metal-only ECO stage, which ``make signoff`` does not run.

The run stopped in the hold ECO: its buffer step added 29 buffers and its
routing stopped on DRT-1231 in all three rounds that the stage allows, on
a different pin each time. There was no sign-off, so this run is not a
release, and release 1.1 stays current::

   [ERROR DRT-1231] Pin u_line_tracker.g_entry\[9\].mask\[34\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_stream_transmit.g_slot\[1\].data\[292\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_stream_transmit.g_slot\[1\].data\[353\]$_DFF_P_/D does not have access point
   Error: eco.tcl, 223 eco: routing round 3 of 3 stopped: DRT-1231

==================  ========  ==================================================
stage               ended     notes
==================  ========  ==================================================
synthesis           05:43     ``1_synth.v`` 5f42bb61, as layout-15's
floorplan           05:44     ``2_floorplan.odb`` 4efad154, as layout-15's
global placement    05:53     59 spare clusters (24 with the extra mix),
                              994 spare cells
detailed placement  05:57
clock tree, hold    06:11     83 spare flops on leaf nets (15 free-running, 68
                              gated, farthest register 6.2 um); 3,234 func and
                              221 shift hold cells
global route        06:23     1,118 hold cells (-13.40 ps before, +6.01 ps
                              after at FF), setup +5.58 ps at SS
detailed route      08:22     0 markers after 8 iterations, 1 h 58 min,
                              624,450 um
hold ECO            10:24     -5.67 ps at FF on extracted parasitics, 29
                              endpoints, all SI pins but one; no cell to swap;
                              29 buffers, three routing rounds of about 37,
                              37 and 32 minutes, each stopped by DRT-1231
==================  ========  ==================================================

Spare cells and hold cells on the routed layout
-----------------------------------------------

``make check-spares`` on ``5_route.odb`` passes: 59 complete clusters,
994 spare cells of 63,356 placed cells (1.57%), the farthest cell 18.8 um
from every spare of its nearest cluster. Three clusters were spread by
legalization (design review, section Release 1.2 work, case S5).

Func hold cells, tree stage and global route together, number 4,352
(3,234 and 1,118) against layout-15's 5,415 and hold-2b's 4,173 on
layout-15's placement. Placed cells other than spares are 62,362 against
63,865.

Why the buffer ECO ran
----------------------

``make hold-delta TREE_RUN=...`` on this run compares each pin's FF hold
slack on ``5_1_grt.odb``, global-routed afresh, with the routed one. The
eight pins that miss hold once routed all missed it already there
(``u_response_parser.line_data[503]/SI`` -3.41 ps, -3.51 ps routed;
``u_stream_transmit.g_slot[0].data[501]/SI`` -2.73 and -5.67 ps), although
the hold step of global route reported +6.01 ps at worst after its repair.
The same measurement on that step's own output, ``5_1_2_grt_hold.odb``,
gives the same -3.41 and -2.73 ps, so the setup repair after it changed
nothing there. The hold step's figure after repair comes from its
incremental route of the new buffers after legalization, and a fresh
global route of the same database reads up to 9.4 ps less on these SI
pins, close to what routing then gave. With layout-15's 15 ps margin that
gap was covered, and with 10 ps it was not. The routing itself lost
little: of the pins under 20 ps on the fresh global route, none lost more
than 8.55 ps once routed (1% 5.29 ps).

Why the repair's own estimate and a fresh global route differ this much
was not looked into. The fix to try next is to judge hold after a fresh
global route of the repaired database and repair again there, before the
margins stay at 10 ps.

DRT-1231
--------

The three pins are a scan flop's SE, SI and D. A replay of the ECO's
placement in a session of our own (``flow/eco.tcl`` cut before routing, at
2 threads) gave the same 29 buffers. None of them stands next to the
failing flops: the nearest is 1.9 um to the side and three rows away from
the first, 14 um from the second, and none is within 20 um of the third.
So the old suspect, a new buffer set against a neighbour's pin (design
review, case L9), does not explain these stops. Round 1 stopped in the
router's first pass; rounds 2 and 3 ended their second pass with the same
1,493 markers and then stopped, each on a pin of a net that no round had
touched. The cause is still not known (design review, section Release 1.2
work, case R8).

Not done: sign-off, the own checks, the views and the metal-only
rehearsal, which needs a signed-off base.

MD5 (first 8 digits) of the stage files:

=========================  ========  =========================  ========
file                       MD5       file                       MD5
=========================  ========  =========================  ========
``1_synth.v``              5f42bb61  ``4_3_cts_hold.odb``       80cec74a
``2_floorplan.odb``        4efad154  ``4_cts.odb``              56fa0664
``3_1_place_gp.odb``       91f73132  ``5_1_1_grt_setup.odb``    c70e702a
``3_2_place_repair.odb``   b94071c4  ``5_1_2_grt_hold.odb``     12afc80c
``3_place.odb``            38bc0765  ``5_1_grt.odb``            9295b18f
``4_1_cts_tree.odb``       4c20d80f  ``5_route.odb``            dd2e7f98
``4_2_cts_setup.odb``      fe8155a6
=========================  ========  =========================  ========
