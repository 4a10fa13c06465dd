layout-3: second full pass, with the clock drivers in the tree stage and a capped power grid
==========================================================================================

The RTL is that of the freeze (53e01eb). The flow differs from run layout-2 in
the power grid's M5-to-M8 via stacks (ccbce36), the clock drivers made right
after the tree (2f8c0d5, 62d67b9), global routing's capacity held back per
layer (3e8c2b8) and the hold ECO's own margin and routing rounds (2f8c0d5).
It was made in three tries; only the third went from a clean checkout to the
end, and its figures are the ones quoted in the README.

Power grid trial
----------------

The floorplan's grid alone, with the standard cells taken out, was streamed and
checked by ``signoff run --only drc`` with ``-D flow_out`` pointing at that
trial (63 of 315 windows sampled). Under both pending rows of run layout-2,
M6.W.2 and V7.M7.EN.1, the tool reported that nothing fails: with
``add_pdn_connect -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
-max_columns 6`` the M6 pads are 0.444 um tall instead of 1.536 um. The trial
does not show the signal wiring beside the grid; the whole run's drc group does.

Try 1: clock tree to global route, stopped before detailed routing
------------------------------------------------------------------

A clean clone at 2f8c0d5, ``THREADS=8`` up to placement and 14 after it. The
placement was the same as run layout-2's. Figures at SS in func unless a line
says otherwise:

========================================  ==============================
figure                                    value
========================================  ==============================
after the tree and its repair             WNS -19.75 ps, TNS -101.9 ps
repair_design after the tree              569 slew violations, 848 buffers
port registers after the tree             mean 426.9 ps, 410.1 to 446.3 ps
hold, func at FF                          -77.24 to +10.29 ps, 1,676 endpoints, 7,002 buffers
hold, shift at FF (14,911 SE pins held)   -110.76 to +10.59 ps, 6,094 endpoints, 9,872 buffers
global route                              overflow 0, 28.52% of resources, 729,664 um
cells after global route                  72,734
setup at global route                     +5.45 ps
hold at SS at global route                -28.39 ps (bank read data)
========================================  ==============================

It was stopped when detailed routing began. The sharp macro clock edges that the
bank clock buffers gave had left the macros' clocks far ahead of the
registers that capture their read data: ``u_line_buffer.u_bank6`` at 264 ps at
SS against 475 ps at its capture register, -22.6 ps of hold at SS on the tree,
TNS -1.37 ns. In run layout-2 the 388 ps slew of the unbuffered bank clocks
had hidden it. The tree stage now delays each macro clock by a chain of clock
buffers to within 15 ps of the mean arrival at its capture registers, and
global routing repairs hold at SS as well (62d67b9).

Try 2: lost
-----------

Started from the clock tree of try 1's clone at 62d67b9 with 3e8c2b8's global
route. The machine was replaced during its clock-tree stage, and every build
folder went with it; nothing of it is quoted.

Try 3: from a clean checkout
----------------------------

``make signoff THREADS=14`` in a fresh clone at 3e8c2b8 with an empty build
folder, on the replacement machine.
The stages ran one after another on 14 threads (times are when each database
was written):

=======================  ========  ===========================================
stage                    ended     figures (SS, func, unless a line says so)
=======================  ========  ===========================================
synthesis                12:38     50,054 cells
floorplan                12:40
global placement         13:03
placement repair         13:13     52,846 cells after legalization
clock tree and drivers   13:51     see below
hold, func at FF         13:53     -77.24 ps, 2,253 endpoints, 8,484 buffers, worst after +12.01 ps
hold, shift at FF        13:57     -110.76 ps, 6,112 endpoints, 9,926 buffers, worst after +10.62 ps
global route             14:03     overflow 0, 31.45% of resources, 737,225 um; setup +5.32 ps, hold at SS +32.15 ps, 74,338 cells
detailed route           16:37     0 markers after 7 iterations (2 h 26 min 48 s), 601,160 um, 766,964 vias
=======================  ========  ===========================================

Clock tree stage, from ``flow/cts.tcl``'s log (placement parasitics):

* ``flow/clock_drivers.tcl``: a ``BUFx12f`` after each of the eleven bank clock
  gates; 104 gates stepped up in three passes (slowest gate output 118.2 ps,
  then 61.6, then 44.3 ps at SS); 73 clock buffers ahead of the macros, which
  brought each macro's clock to within 15 ps of the mean arrival at its capture
  registers (``u_line_buffer.u_bank6`` 268.2 ps to 410.0 ps against 422.8 ps;
  ``u_connection_table.u_bank_high`` 283.5 ps to 393.8 ps against 404.1 ps);
* ``repair_design`` with the 25% slew margin: 569 slew violations, 305 cells
  resized, 848 buffers;
* setup repair: -313.6 ps before, +5.31 ps after (97 cells resized, 4 buffers);
* port registers of ``clk_core`` (2,121): mean 416.7 ps, 370.6 to 449.9 ps
  after the tree; mean 426.9 ps, 410.1 to 446.3 ps (-16.8 to +19.4 ps about
  the mean) after ``flow/port_skew.tcl``.

At global route the slew repair with its 25% margin found 33 violations
(65 buffers in 32 nets), setup repair took -51.27 ps to +5.32 ps with 139
cells resized, and the hold repair at SS found no miss, where try 1 had
-28.39 ps at SS on the banks' read data before the macro clocks were delayed.

Detailed routing, the router's markers after each iteration (run layout-2's in
the last column):

=========  ==========  ===========  ==========
iteration  markers     elapsed      layout-2
=========  ==========  ===========  ==========
0          20,317      37 min 37 s  26,383
1          3,024       45 min 7 s   4,400
2          2,159       29 min 18 s  3,370
3          69          15 min 48 s  104
4          2           10 min 56 s  5
5          2           49 s         5
6          0           7 min 7 s    0
=========  ==========  ===========  ==========

Peak memory 30.8 GB. With more capacity held back on M2 to M4 at global route
(3e8c2b8), the first iteration left 23% fewer markers, and M6 and M7 carry
65,164 and 27,490 um of the 601,160 um (35,402 and 11,800 of 576,042 in runs
layout-1 and layout-2). The markers of iteration 0 by layer and kind::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    332      0    239      0     22      0      9      0
   EOL                  0    753      0    147      0    160      0     25      0     11      0      1
   Metal Spacing       72    394      0   1180      0    519      0    194      0     70      0      4
   Recheck             14   3397      0   2454      0    782      0    152      0     13      0      2
   Short                0   1223     47    468     24    402     40    178      1     21      0      0
   eolKeepOut           0   5391      0    603      0    821      0    129      0     19      0      4

Timing of the routed layout before any ECO
------------------------------------------

A read-only session of OpenSTA on ``5_route.odb`` and its extracted
parasitics, one corner a session (a scratch script, not part of the flow):

==================  ===========  ===========  ===================
constraints         corner       setup        hold
==================  ===========  ===========  ===================
func                SS           -11.51 ps    +28.86 ps
shift (SE held)     FF           --           -7.44 ps
==================  ===========  ===========  ===================

No pin is over its slew or capacitance limit at SS in func. The shift misses
at FF are SI pins (-7.44, -7.00, -6.98, -2.32, -2.16 ps) and the D pins that
the functional hold ECO repairs (-5.28 ps at
``u_request_path.request_merge_data[127]``). The functional ECO cannot see the
SI misses, so a shift hold ECO stage followed (9b2459c); this run was started
before it and does not have it.

Hold ECO
--------

On the extracted parasitics at FF with the functional constraints: worst hold
slack -5.28 ps, setup at FF +198.86 ps; 44 endpoints under the 4 ps margin, 44
hold buffers, largest move 20.4 um, 88 nets routed again. Its detailed routing
walked the whole die in each of its first iterations and ended with no marker
and no DRT-1231, in one round (1 h 26 min 20 s, peak 32.0 GB, 601,269 um):

=========  ==========  ===========
iteration  markers     elapsed
=========  ==========  ===========
0          648         26 min 10 s
1          460         25 min 25 s
2          454         11 min 48 s
3          13          12 min 15 s
4          1           1 min 15 s
5          1           1 min 0 s
6          0           8 min 25 s
=========  ==========  ===========

Setup ECO
---------

On parasitics extracted from the layout after the hold ECO, at SS with the
functional constraints: no pin over its slew or capacitance limit; 9 endpoints
with setup misses, worst -11.43 ps, TNS -43.06 ps; 4 cells swapped to a faster
threshold voltage, after which the session's own timer read +1.80 ps, TNS 0,
and hold at SS +28.56 ps; 73,853 signal nets still wired on the written copy::

   eco_setup: before
   worst slack max -11.43
   worst slack min 28.56
   tns max -43.06
   eco_setup: 0 pins over their slew limit, 0 over their capacitance limit
   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   eco_setup: after, in this session
   worst slack max 1.80
   worst slack min 28.56
   tns max 0.00
   eco_setup: 4 cells swapped to another threshold voltage, 73853 signal nets still wired
