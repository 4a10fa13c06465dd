layout-6: routing from an empty build folder, and the hold ECO in new sessions
==============================================================================

The machine came back without its build cache, so run layout-5's routed
database was gone. We ran the flow again from an empty build folder:
``make route THREADS=14`` in a fresh clone at 537c183 from 12:56, and, once
it had written ``5_route.odb``, ``make signoff THREADS=14`` in the same clone
pulled to dfbe19a. The two commits differ only in ``flow/eco.tcl`` and the
ECO rule of ``flow/flow.mk``, which no stage before the hold ECO reads, so
the content stamps kept every stage up to detailed routing. The RTL is that of
10647f3 (round-robin pickers).

dfbe19a changes the hold ECO in two ways, both from layout-5's failure
(design review, case L9):

* each new cell keeps one free site on either side when it is legalized
  among the locked routed cells, because layout-5's DRT-1231 came from a
  scan flop's ``SE`` pin next to a new buffer;
* a routing round that stops on DRT-1231 ends the session; the make rule
  starts the stage again from ``5_route.odb`` in a new session, with the
  named pins' nets cleared as well, up to three rounds. Layout-5's second
  round ran in the session of the first and began from its wiring.

Stages before routing
---------------------

Times are when each database was written. ``flow/stage_times.sh`` gives
them, and it stopped, as it should, at the hold ECO's database, which this run
did not write::

   detailed placement     13:24     0:07
   clock tree and hold    14:08     0:44
   global route           14:19     0:10
   detailed route         16:35     2:16
   stage_times: /var/cache/mbx-run6/mailbox_engine/5_3_1_eco_hold.odb missing

The script had failed in the same way during the run at the then missing
global placement.

=======================  ========  ===========================================
stage                    ended     figures (SS, func)
=======================  ========  ===========================================
synthesis                12:57     50,642 cells
floorplan                12:58
global placement         13:16
detailed placement       13:24     setup +1.32 ps after repair
clock tree and hold      14:08     7,821 func hold buffers (-72.42 ps,
                                   3,403 endpoints before); 38 shift hold
                                   cells (-54.74 ps, 1,175 endpoints)
global route             14:19     overflow 0, 33.02% of resources,
                                   763,233 um; setup +5.03 ps after repair,
                                   no hold miss at SS
=======================  ========  ===========================================

The tree stage matched layout-5's: 37 clock buffers ahead of early gates
(``clk_core`` registers at a 457.1 ps mean), 306 lockup latches, and the
func hold repair from -72.42 ps. It put in 78 more func hold buffers than
layout-5's, whose tree stage ran on 4 threads against 14 here; we did not
check whether the thread count is the cause. The clock-leaf step at global
route ended with 2 leaves over 47 ps at SS, the worst at 48.1 ps::

   clock_slew: before, 1220 leaf nets, worst 96.7 ps at SS, 20 over 47 ps
   clock_slew: after pass 4, 1247 leaf nets, worst 48.1 ps at SS, 2 over 47 ps

Detailed routing
----------------

Detailed routing wrote ``5_route.odb`` at 16:35 with no marker after six
iterations (2 h 10 min 47 s on 14 threads, peak 30.2 GB), after 4 min 32 s of
pin access. It took 52 minutes less than layout-5's on the same flow, mostly
in iteration 1 and in the last iteration, which had 3 markers to clear here
against 11.

=========  ================  ================  ================  ================
iteration  layout-5 markers  layout-6 markers  layout-5 time     layout-6 time
=========  ================  ================  ================  ================
0          22,120            21,165            36 min 44 s       26 min 28 s
1          2,830             3,184             52 min 5 s        35 min 27 s
2          2,101             2,351             32 min 30 s       32 min 53 s
3          82                110               22 min 10 s       18 min 51 s
4          11                3                 8 min 44 s        12 min 47 s
5          11                0                 2 min 11 s        4 min 16 s
6          0                 --                28 min 51 s       --
=========  ================  ================  ================  ================

Iteration 0's markers are mostly on M2 (11,258 of 21,165), and half of those
are end-of-line keep-outs::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0    749      0    134      0    147
   Metal Spacing       71      0    436      0   1207      0    587
   Recheck             11      0   3573      0   2531      0   1000
   Short                0      1   1307     45    466     30    527
   eolKeepOut           0      0   5193      0    580      0    768

Hold ECO
--------

``make signoff THREADS=14`` began at 16:35 from the extraction. Its first
hold ECO session stopped before legalizing, on a fault of our own:
``set_placement_padding`` takes the instances as the value of ``-instances``,
not as positional arguments::

   [ERROR STA-0564] set_placement_padding positional arguments not supported.

be72973 mends it, and ``make signoff THREADS=14`` at be72973 began again at
16:40; the stamps kept every stage up to detailed routing. The repair at FF
with the SI pins timed found 182 endpoints, worst -13.85 ps at the write data
of line-buffer bank 2, as in layout-5 (case L8), and inserted 190 buffers::

   eco: hold at FF, before
   worst slack min -13.85
   [INFO RSZ-0046] Found 182 endpoints with hold violations.
       final |       0 |     190 |            0 |    +0.1% |   4.014 |   0.000 | u_line_buffer.u_bank2.u_macro/wd_in[63]
   eco: 190 new cells padded by 1 sites each side

The legalizer moved no new cell more than 12.7 um, and 379 nets were cleared
for the router. Pin access covered 3,119 pins of 372 instance patterns.

The first routing round stopped 19 minutes into iteration 0 with DRT-1231 on
a scan enable pin again, as layout-5's did::

   [ERROR DRT-1231] Pin u_stream_receive.edge_data\[212\]$_DFF_P_/SE does not have access point
   eco: routing round 1 stopped with DRT-1231 on 1 pins; their nets are added to build/mailbox_engine/5_3_1_eco_hold.odb.clear_nets for round 2

The padding did not prevent it, and the new buffers were not its cause. We
placed the ECO again in a session of our own (the same script up to the
legalizer, on one thread; again 190 buffers and a largest move of 12.7 um) and
found no new cell within 2 um of the flop, in its row or in the two rows on
either side. In ``5_route.odb`` the flop (``SDFHx1``, mirrored about
x) abuts a tree-stage hold buffer on its left and has 26 free sites on its
right, and its ``SE`` pin has one preferred access point. Why the router's
ECO pin access leaves that pin without one we have not found.

The second round, a new session from ``5_route.odb`` with the scan enable net
``net9645`` (53 pins) cleared as well, passed the point where round 1
stopped and ended iteration 0 with 888 markers (29 min 11 s), against 1,680
in layout-5's second round, which had run in the session of its first. Most
were metal spacing on M2 (453) and shorts on M2 and M3 (160).

The second round's markers then fell to 529 after iteration 1 (24 min 7 s),
and 7 minutes into iteration 2 it stopped on DRT-1231 as well, this time at a
scan input of the tracker::

   [ERROR DRT-1231] Pin u_line_tracker.g_entry\[26\].index\[5\]$_DFF_P_/SI does not have access point
   eco: routing round 2 stopped with DRT-1231 on 1 pins; their nets are added to build/mailbox_engine/5_3_1_eco_hold.odb.clear_nets for round 3

The third and last round began at 18:25 with both nets cleared
(``net9645`` and ``_04397_``). It could not have finished in the time left for this run,
so it was stopped, and no ECO database was written.

=====================  ==================  ==================  ==================
hold ECO routing       layout-3 (44 bufs)  layout-5, round 2   layout-6, round 2
=====================  ==================  ==================  ==================
session                one round           same as round 1     new
markers, iteration 0   648                 1,680               888
markers, iteration 1   460                 1,285               529
markers, iteration 2   454                 1,275               stopped, DRT-1231
=====================  ==================  ==================  ==================

A new session does clear layout-5's inherited markers, but DRT-1231 can strike
in any iteration, and both pins were scan pins of ``SDFHx1`` flops that no new
cell touched. A round costs about 35 minutes to reach iteration 1. Routing a
hold ECO on this layout remains open (design review, case L9). The two ways
out that we see are to leave the router nothing to do after routing, which
means holding the bank and register pins at the tree stage (case L8), or to
find why the router's ECO pin access loses these pins.

Not run: the rest of the hold ECO, the setup ECO, finish, GDS, sign-off and
the own layout checks. The routed database ``5_route.odb`` (no marker) is in
the build cache of this machine.

