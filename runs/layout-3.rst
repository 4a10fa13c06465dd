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

The port delays' reference register
-----------------------------------

Sign-off found -35.61 ps at SS on the coherent port's inputs (below), where
the setup ECO's own timer had read +1.80 ps on the same layout. The func
constraints count the port delays from the register whose clock arrives
nearest the mean (``at_mean_arrival``), and that register is chosen when the
SDC is read. Two sessions of OpenSTA on ``6_final.odb`` and ``6_final.spef``
at SS, alike but for the order (a scratch script, not part of the flow):

=================================  ==============================================  =========
order                              reference register of ``clk_core``              setup
=================================  ==============================================  =========
SDC, then parasitics (the flow's)  ``u_coherent_port.g_queue_slot[33].index[0]``   +1.80 ps
parasitics, then SDC               ``u_coherent_port.g_answer_slot[3].data[216]``  -35.61 ps
=================================  ==============================================  =========

Every stage after the tree now reads the SDC after its parasitics (0b9c064).
That setup ECO, run on this run's ``5_3_1_eco_hold.odb`` with the parasitics
read first (``build`` of its own, 2 threads), saw -35.61 ps, TNS -1,219 ps on
86 endpoints, and swapped 123 cells to a faster threshold voltage (+0.46 ps
in its own timer; hold at SS +28.56 ps). Finish and stream on that result,
and ``signoff run --only slack,electrical -D flow_out=...``::

   FAIL  electrical   13 of 14 items passed, 373 s
           fail pending/slew/*: nothing fails under the pending row mailbox_engine:electrical:slew/*: remove the row
   FAIL  slack        34 of 38 items passed, 375 s
           fail pending/setup/func/SS: nothing fails under the pending row mailbox_engine:slack:setup/func/SS: remove the row
           fail pending/hold/func/FF: nothing fails under the pending row mailbox_engine:slack:hold/func/FF: remove the row
           fail hold/shift/TT: -0.000511 ns (at least 0), u_line_tracker.readback_pending[50]$_SDFF_PN0_/QN to u_coherent_port.g_slot[0].index[6]$_DFF_P_/SI; 2 of 30739 endpoints miss, by 0.000905 ns in all
           fail hold/shift/FF: -0.007345 ns (at least 0), u_line_tracker.readback_pending[49]$_SDFF_PN0_/QN to u_response_parser.g_queue_slot[1].index[3]$_DFF_P_/SI; 6 of 30739 endpoints miss, by 0.0316 ns in all
   figures: period_ns=1.176 setup_slack_ns=0.000455 hold_slack_ns=-0.007345

So with the mended order no setup or functional hold item fails at any corner
(+0.455 ps at SS), and the only timing misses left are the shift-mode SI pins,
which the shift hold ECO (9b2459c) is for. This is a partial run on a layout
that ``make signoff`` has not made; the reordered stages before the ECO have
not run yet.

Sign-off
--------

``make signoff`` then ran ``signoff run signoff/mailbox_engine.toml -j 14
--record`` on the final layout, from 18:17 to 19:16 (3,508 s). The lines it
printed, notes left out and the pending rows' texts cut from the failed items:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 49 s
   PASS  placement    4 of 4 items passed, 63 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  bench        15 of 15 items passed, 118 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  coverage     5 of 5 items passed, 179 s
   PASS  macros       11 of 11 items passed, 224 s
   PASS  crossings    3 of 3 items passed, 225 s
   PASS  parasitics   3 of 3 items passed, 390 s
   FAIL  electrical   13 of 14 items passed, 390 s
           fail pending/slew/*: nothing fails under the pending row mailbox_engine:electrical:slew/*: remove the row
   PASS  corners      11 of 11 items passed, 393 s
   FAIL  slack        33 of 37 items passed, 394 s
           fail pending/hold/func/FF: nothing fails under the pending row mailbox_engine:slack:hold/func/FF: remove the row
           fail setup/func/SS: -0.035612 ns (at least 0), coh_rsp_data[487] to u_coherent_port.response_port_data[487]$_DFF_P_/D; 77 of 15844 endpoints miss, by 1.176 ns in all
           fail hold/shift/TT: -0.000511 ns (at least 0), u_line_tracker.readback_pending[50]$_SDFF_PN0_/QN to u_coherent_port.g_slot[0].index[6]$_DFF_P_/SI; 2 of 30739 endpoints miss, by 0.000905 ns in all
           fail hold/shift/FF: -0.007345 ns (at least 0), u_line_tracker.readback_pending[49]$_SDFF_PN0_/QN to u_response_parser.g_queue_slot[1].index[3]$_DFF_P_/SI; 6 of 30739 endpoints miss, by 0.0316 ns in all
   PASS  lvs          7 of 7 items passed, 434 s
   PASS  gatesim      24 of 24 items passed, 467 s
   PASS  power        3 of 3 items passed, 580 s
   PASS  ir           2 of 2 items passed, 782 s
   PASS  rtl          6 of 6 items passed, 837 s
   FAIL  drc          3 of 5 items passed, 893 s
           fail pending/rule/M6.W.2: nothing fails under the pending row mailbox_engine:drc:rule/M6.W.2: remove the row
           fail pending/rule/V7.M7.EN.1: nothing fails under the pending row mailbox_engine:drc:rule/V7.M7.EN.1: remove the row
   PASS  mutants      2 of 2 items passed, 900 s
   PASS  routing      6 of 6 items passed, 936 s
   PASS  exceptions   3 of 3 items passed, 3505 s
   PASS  constrained  19 of 19 items passed, 3506 s
   FAIL  clocks       11 of 14 items passed, 3506 s
           fail pending/port_skew/func/SS/clk_core: nothing fails under the pending row mailbox_engine:clocks:port_skew/func/SS/clk_core: remove the row
           fail slew/func/TT: 69.586 ps (at most 60), u_coherent_port.g_answer_slot[2].data[260]$_DFF_P_/CLK; 4 of 14911 pins over
           fail slew/shift/TT: 69.586 ps (at most 60), u_coherent_port.g_answer_slot[2].data[260]$_DFF_P_/CLK; 4 of 14911 pins over
   PASS  sdc          20 of 20 items passed, 3508 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mailbox_engine (not signed off): 24 passed; failed: drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Four groups failed. In two of them only pending rows fail, under which nothing
fails any more, and those rows are now removed: ``electrical`` (no pin over its
slew or capacitance limit, against 231 in run layout-2) and ``drc`` (the grid's
M6.W.2 and V7.M7.EN.1 markers are gone with the capped via stacks). In
``clocks`` the port-skew row is removed (no port register beyond 58.8 ps of the
mean), and 4 of 14,911 clock pins are over 60 ps at TT (69.6 ps at worst,
against 10 pins and 64.5 ps in run layout-2). In ``slack`` the functional hold
row is removed (no miss at any corner), setup at SS misses by 35.6 ps on 77
endpoints of the coherent port's inputs (the reference register, above), and
shift hold misses by 7.3 ps at FF on 6 SI pins and 0.5 ps at TT on 2.

``runs/signoff.csv`` holds the 19 figures that ``--record`` wrote: among them
cell area 10,993.4 um2, power 33.478 mW (32.66 in run layout-2), wire length
601,270 um. The static drop in the ``ir`` group's logs: 4.81 mV (0.69%) on
VDD and 6.14 mV (0.88%) on VSS, each fed over its 19 pin shapes on M9. The
drc note counts 31,096 further markers in 16 rules that stock blocks break
too, which the check does not judge (63 of 315 windows).

The project's own checks that ``make signoff`` runs after sign-off, on the same
layout: the four-state run (15 passed), no 256x128 macro in the netlist or the
final database, SLVT share 710 of 74,382 cells (1.0%, limit 32%), cell count
50,043 (44,916 without buffers and ties, +0.1% against the plan), the floorplan
check (core 198.8 x 142.0 um, 52.88%, aspect 1.400, 16 chains of 931 to 932
flops), ``checks/scan_enable.tcl`` (14,911 scan flops and 135 clock gates on
scan_en) and ``tests/scan_shift.sh`` (16 chains, every bit compared, 310 s)
all passed.

``flow/clock_report.tcl`` (``make clock-reports``, the last step of ``make
signoff``), on the tree with placement parasitics and on the final layout with
extracted parasitics, one corner a session:

====================  ======  ===========  =======  ==========  ===============
``clk_core``          corner  layout       count    mean (ps)   from mean (ps)
====================  ======  ===========  =======  ==========  ===============
port registers        SS      tree         2,121    442.5       -19.9, +29.3
port registers        SS      final        2,121    421.3       -18.4, +22.5
port registers        FF      final        2,121    251.2       -16.1, +23.2
banks (macros)        SS      final        11       411.6       -18.5, +10.8
banks (macros)        FF      final        11       243.1       -10.5, +4.9
all registers         SS      final        14,613   422.7       -64.6, +43.7
====================  ======  ===========  =======  ==========  ===============

``make signoff`` ended at 19:27 with exit status 2, because the sign-off run
failed; every own check passed.
