layout-2: detailed routing, ECO, GDS and the whole sign-off run
===============================================================

The same clean clone as run layout-1, with its databases up to global routing
kept (``make`` redid only the stages whose inputs changed). The RTL is that of
the freeze (53e01eb). Detailed routing ran at commit 67b1e07 and the hold ECO
at 2ac1617, with ``THREADS=14``. Commits 67b1e07 to 2ac1617 change nothing
before detailed routing, so the databases up to ``5_1_grt.odb`` are those of
run layout-1. The hold ECO stopped in its routing (below), so fill, stream and
the whole ``signoff run`` are made on the routed database without any ECO, in a
build folder of their own (``build/noeco``), with ``flow/finish.tcl`` and
``flow/stream.tcl`` of commit 36ccade and ``signoff run -D flow_out=build/noeco
-j 14 --record`` at the same commit.

Detailed routing
----------------

Capped at 12 iterations (layout-1 had stayed at 5 markers from iteration 4
on). The router's markers after each iteration, with the same counts as in
layout-1 up to iteration 5, since the run repeats exactly at 14 threads:

=========  ==========  ===========
iteration  markers     elapsed
=========  ==========  ===========
0          26,383      38 min
1          4,400       49 min
2          3,370       39 min
3          104         28 min
4          5           11 min
5          5           3 min
6          0           9 min
=========  ==========  ===========

2 h 58 min in all (24 to 29 GB), 574,148 um of signal wire and 726,237 vias,
no wire on M1, M8 or M9.

Hold ECO
--------

On parasitics extracted from the routed database, at FF alone, with the
functional constraints:

* worst hold slack before the ECO: -6.10 ps; setup slack at FF +209.6 ps;
* a ``BUFx12f`` after each of the eleven bank clock gates, and one ICGx1 with
  an output slower than 50 ps resized to ICGx3. With the banks clocked later,
  the worst hold slack at a bank's data input fell to -15.5 ps
  (``u_connection_table.u_bank_high.u_macro/wd_in[61]``);
* 1,111 endpoints under the 12 ps margin; 1,277 hold buffers took the worst
  to +12.0 ps (RSZ-0046, RSZ-0032). 1,289 cells new or resized, legalised with
  all others locked (largest move 11.8 um), and the wires of 1,205 nets removed
  and routed again.

Its detailed routing then walked the whole die in every iteration: 3,362
markers after iteration 0 (33 min) and 755 after iteration 1 (36 min). Twelve
minutes into iteration 2 the router stopped with DRT-1231 on two pins that the
ECO had not touched, the SE pin of ``u_coherent_port.coh_snprsp_data[19]`` and
the SI pin of ``u_coherent_port.g_queue_slot[14].index[0]``, which had lost
every access point. The cause was not found, since the ECO wrote no database;
hold buffers legalised beside those flops are the likely one. The stage needs a cure before the next pass: fewer hold
buffers at this point (the bank clock buffers belong in the clock-tree stage,
and the tree's own hold repair should leave less to do), and a second routing
round that also removes the wires of nets whose pins lost access.

The tool's own lines::

   [INFO DRT-0199]   Number of violations = 26383.
   [INFO DRT-0199]   Number of violations = 4400.
   [INFO DRT-0199]   Number of violations = 3370.
   [INFO DRT-0199]   Number of violations = 104.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 574148 um.
   eco: hold at FF, before
   worst slack min -6.10
   eco: 11 clock buffers after bank gates, 1 gates now ICGx3
   [INFO RSZ-0046] Found 1111 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1277 hold buffers.
   eco: wires of 1205 nets removed for routing again
   [INFO DRT-0199]   Number of violations = 3362.
   [INFO DRT-0199]   Number of violations = 755.
   [ERROR DRT-1231] Pin u_coherent_port.coh_snprsp_data\[19\]$_SDFF_PN0_/SE does not have access point
   [ERROR DRT-1231] Pin u_coherent_port.g_queue_slot\[14\].index\[0\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 151 DRT-1231

Finish and stream without an ECO
--------------------------------

``flow/finish.tcl`` on ``5_route.odb`` took 5 minutes at 14 threads (287,559
fillers) and the stream 21 seconds. Its own report on the extracted
parasitics at SS gave WNS -26.77 ps, TNS -1.282 ns, and hold +8.44 ps at SS.

The setup ECO by threshold-voltage swaps was tried on the same routed database
beside the sign-off run and crashed in its first move (signal 11 in
``GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``), since no
incremental global route was open. ``flow/eco_setup.tcl`` now opens one around
the repair (commit 259ae29). Run again on the same database and parasitics at
2 threads, it swapped 7 cells to a faster threshold voltage and took setup at
SS from -26.77 ps (TNS -1.282 ns, 134 endpoints) to +1.38 ps (TNS 0), with no
wire changed by the flow's own count; hold at SS stayed +8.44 ps::

   eco_setup: before
   worst slack max -26.77
   tns max -1282.14
   [INFO RSZ-0051] Resized 7 instances: 0 up, 0 up match, 0 down, 7 VT
   eco_setup: 7 cells swapped to another threshold voltage, no wire changed
   eco_setup: after
   worst slack max 1.38
   worst slack min 8.44
   tns max 0.00

That count was wrong. Finish, stream and a second ``signoff run`` on the result
(``build/vtonly``) found 24 opens (``lvs``) and 24 nets with no or partial
parasitics (``parasitics``), on the swapped cells' nets; a count of wired nets
gave 60,616 against the routed database's 60,638. Its slack check had no setup
miss, but with those nets unannotated that result does not stand, and the run
was stopped. In that session the global router watches every master swap, and
with an incremental route open its callback takes the wires off the swapped
cells' nets. ``flow/eco_setup.tcl`` now chooses the swaps in the timing session
and makes them on a plain copy of the routed database, and stops if a wired
signal net loses its wires; that guard stopped the intermediate version
(029e316) at 60,616. Run at b6939d9 on the same database: 7 swaps, setup +1.38 ps
at SS, 60,638 signal nets still wired.

Finish and stream on that result (``build/vt2``), and ``signoff run --only
parasitics,lvs,slack,electrical,routing,corners``: parasitics, LVS and routing
pass, and
no setup item fails at any corner in either mode; the worst setup slack at SS
is +1.376 ps (the flow's timer gave +1.38). Hold (func at FF -6.1 ps, shift as
before) and slew fail as on the layout without an ECO::

   PASS  lvs          7 of 7 items passed, 220 s
   PASS  parasitics   3 of 3 items passed, 318 s
   FAIL  electrical   11 of 13 items passed, 318 s
   FAIL  slack        32 of 36 items passed, 320 s
           fail hold/func/FF: -0.006102 ns (at least 0), ... 21 of 15842 endpoints miss, by 0.04349 ns in all
           fail hold/shift/SS: -0.11123 ns (at least 0), ... 678 of 30739 endpoints miss, by 10.8 ns in all
           fail hold/shift/TT: -0.090743 ns (at least 0), ... 1256 of 30739 endpoints miss, by 17.88 ns in all
           fail hold/shift/FF: -0.083682 ns (at least 0), ... 2394 of 30739 endpoints miss, by 31.65 ns in all
   PASS  corners      11 of 11 items passed, 320 s
   PASS  routing      6 of 6 items passed, 956 s

Sign-off
--------

``signoff run`` on that layout, with the lines it printed (notes left out):

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 61 s
   PASS  placement    4 of 4 items passed, 76 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  bench        15 of 15 items passed, 138 s
   PASS  coverage     5 of 5 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  crossings    3 of 3 items passed, 278 s
   PASS  macros       11 of 11 items passed, 340 s
   PASS  parasitics   3 of 3 items passed, 390 s
   FAIL  electrical   11 of 13 items passed, 393 s
           fail slew/func/SS: 230 pins over; worst u_line_buffer.u_bank6.u_clock_gate.u_icg/GCLK 0.3875 ns (at most 0.32), ...
           fail slew/shift/SS: 230 pins over; worst u_line_buffer.u_bank6.u_clock_gate.u_icg/GCLK 0.3875 ns (at most 0.32), ...
   FAIL  slack        31 of 36 items passed, 405 s
           fail setup/func/SS: -0.026766 ns (at least 0), u_line_buffer.merge2_valid$_SDFF_PN0_/QN to u_line_buffer.stage_data[68]$_DFF_P_/D; 134 of 15844 endpoints miss, by 1.282 ns in all
           fail hold/func/FF: -0.006102 ns (at least 0), u_coherent_port.response_port_data[266]$_DFF_P_/QN to u_coherent_port.g_slot[1].data[266]$_DFF_P_/D; 21 of 15842 endpoints miss, by 0.04349 ns in all
           fail hold/shift/SS: -0.11123 ns (at least 0), u_request_path.client_word[29]$_DFF_P_/QN to u_line_buffer.stage_data[68]$_DFF_P_/SI; 678 of 30739 endpoints miss, by 10.8 ns in all
           fail hold/shift/TT: -0.090743 ns (at least 0), ... 1256 of 30739 endpoints miss, by 17.88 ns in all
           fail hold/shift/FF: -0.083682 ns (at least 0), ... 2394 of 30739 endpoints miss, by 31.65 ns in all
   PASS  corners      11 of 11 items passed, 406 s
   PASS  lvs          7 of 7 items passed, 532 s
   PASS  gatesim      24 of 24 items passed, 617 s
   PASS  power        3 of 3 items passed, 674 s
   PASS  rtl          6 of 6 items passed, 1003 s
   PASS  ir           2 of 2 items passed, 1070 s
   PASS  routing      6 of 6 items passed, 1087 s
   FAIL  drc          3 of 5 items passed, 1094 s
           fail rule/M6.W.2: 209 of 'Max. vertical width of M6 : 640nm' at (72.85, 49.36) ... and 206 more; stock blocks have none
           fail rule/V7.M7.EN.1: 26 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (170.05, 48.58) ... and 23 more; stock blocks have none
   PASS  mutants      2 of 2 items passed, 1107 s
   PASS  exceptions   3 of 3 items passed, 4392 s
   FAIL  clocks       10 of 13 items passed, 4393 s
           fail port_skew/func/SS/clk_core: 0.07091 ns (at most 0.0588), u_line_buffer.stage_data[45]$_DFF_P_/CLK at 0.504, mean 0.4331; 1 of 2121 port registers over
           fail slew/func/TT: 64.513 ps (at most 60), u_command_port.command_read_data[66]$_SDFF_PP0_/CLK; 10 of 14911 pins over
           fail slew/shift/TT: 64.513 ps (at most 60), u_command_port.command_read_data[66]$_SDFF_PP0_/CLK; 10 of 14911 pins over
   PASS  constrained  19 of 19 items passed, 4393 s
   PASS  sdc          20 of 20 items passed, 4397 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mailbox_engine (not signed off): 24 passed; failed: drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 73 minutes at ``-j 14``, most of it in the four timing audits
(clocks, constrained, exceptions, sdc), which ended between 4,392 and 4,397 s. The run
started before ``signoff/pending`` existed, so its verdict is FAIL rather than
OPEN; every failed item now has a row there. ``runs/signoff.csv`` holds the 19
figures that ``--record`` wrote.

Sign-off's port-skew bar for ASAP7 is 5% of the period, 58.8 ps, and one port
register of 2,121 misses it: ``u_line_buffer.stage_data[45]`` at +70.9 ps. The
30 ps that the plan sets itself is tighter, and the spread measured by
``flow/clock_report.tcl`` (-28.7 to +87.7 ps at SS) misses it.

The power tool's log in that run: 32.7 mW in all, with the SRAMs at 1.2 mW
each; worst static drop 3.88 mV on VDD (0.55%) and 4.17 mV on VSS, each fed
over its 19 pin shapes on M9. The drc note counts 34,403 further markers in
16 rules that stock blocks break too, which the check does not judge.

What the failures come from, as far as traced:

* setup at SS: the routed database has had no ECO. Global routing had left
  +5.07 ps.
* hold in func at FF: the 21 misses are those that the hold ECO repaired
  before its routing stopped.
* hold in shift: the misses are SI pins of registers behind clock gates. With
  the shift constraints (scan_en held at 1), a session of the flow on the same
  database finds no path to ``u_line_buffer.stage_data[68]/SI`` ("No paths
  found"), where sign-off times -111 ps at SS. OpenSTA in the flow passes no
  clock edge through the kit's ICG whose SE is held at 1, so the shift-mode hold
  repair after the tree never saw these paths. In the same session with only
  the scan flops' SE pins held at 1 and the gates' SE free, the path has
  -111.23 ps at SS, as in sign-off; ``flow/hold.tcl`` now does so (3295af6).
* slew: the eleven bank clock gates' outputs (383 to 388 ps), unbuffered on
  this layout, and about 220 data and scan pins from 320 to 381 ps on the
  extracted parasitics. The flow repairs slew only up to global routing.
* DRC: the markers lie on the crossings of M5 and M8 supply straps (x on the
  5.4 um M5 pitch, y inside a 1.6 um M8 strap), where the M5-to-M8 via stack
  leaves M6 pads as tall as the M8 strap.

The project's own checks on the same layout: ``checks/scan_enable.tcl`` passed
(14,911 scan flops and 135 clock gates on scan_en); ``tests/scan_shift.sh``
traced 16 chains of 931 to 932 flops and its simulation passed (336 s); views
at SS, TT and FF were written; ``flow/clock_report.tcl`` gave, on the final
parasitics:

====================  ======  =======  ==============  ==============
clk_core registers    corner  count    mean (ps)       from mean (ps)
====================  ======  =======  ==============  ==============
port registers        SS      2,121    416.3           -28.7, +87.7
port registers        FF      2,121    250.0           -20.0, +52.6
banks (macros)        SS      11       416.9           -30.7, +36.2
all registers         SS      14,613   433.1           -60.2, +94.4
====================  ======  =======  ==============  ==============
