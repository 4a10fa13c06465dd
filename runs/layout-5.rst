layout-5: the clock-gate balance on layout-4's placement
=========================================================

Run layout-4's tree spread its port registers 60.0 ps from their mean at SS.
We took that run's placement (commit 67d7878 for every stage up to
placement, so the same ``3_place.odb``) through the tree and global route at
commit a7a6c37, which adds ``flow/gate_balance.tcl``, with
``make global-route THREADS=4`` in a clean checkout whose build folder held a
copy of layout-4's stages up to placement.

Tree stage
----------

The balance found 15 of 98 gates more than 15 ps before the 449.4 ps mean of
the 14,635 ``clk_core`` registers and put 37 clock buffers ahead of them::

   gate_balance: u_stream_receive.u_edge_gate.u_icg, 440 registers, 386.1 ps, 4 buffers, now 448.4 ps
   gate_balance: 37 clock buffers ahead of gates, clk_core registers now at 457.1 ps mean

The port-skew pass then moved 62 registers and gates, against 2 in layout-4.

========================================  ==================  ==================
tree stage (``4_cts.odb``)                layout-4            layout-5
========================================  ==================  ==================
port registers at SS, about their mean    431.2, -53 / +57    452.4, -22 / +36
  (port-skew pass, placement parasitics)
port registers, ``clock_report.tcl`` SS   60.0 ps from mean   41.8 ps from mean
port registers, ``clock_report.tcl`` FF   45.6 ps             34.9 ps
all registers at SS                       395.2 to 529.4      432.0 to 531.4
                                          (67.3 from mean)    (61.0 from mean)
lockup latches                            325                 306
func hold before repair (FF)              -58.33 ps, 3,980    -72.42 ps, 3,401
                                          endpoints           endpoints
func hold buffers                         9,051               7,743
shift hold before repair (FF)             -56.57 ps, 880      -54.74 ps, 1,254
shift hold cells                          538                 212
setup at SS after the stage               -1.47 ps            -1.86 ps
========================================  ==================  ==================

The port registers now stay inside sign-off's 58.8 ps at both corners on
placement parasitics, but not inside the plan's 30 ps. The latest registers,
61 ps after the mean at SS, sit in subtrees that arrive late, and the balance
only delays early ones.

Global route
------------

Overflow 0 at 33.01% of resources, 763,185 um, setup +5.01 ps and hold
+10.19 ps at SS after repair. The clock-leaf step found 19 leaves over 47 ps
at SS (worst 95.4 ps), made 5 drivers stronger and split 22 leaves in two
passes, and ended with 3 leaves over 47 ps, the worst at 74.8 ps: the second
whole route had moved a leaf that was under the target before it. The step
now makes up to four passes (f19f373), and the stage run again with that
change ended with one leaf over 47 ps, at 49.1 ps at SS, after making 8
drivers stronger and splitting 26 leaves. Setup was then +5.04 ps and hold
+8.49 ps at SS after repair::

   clock_slew: after pass 2, 1242 leaf nets, worst 74.8 ps at SS, 3 over 47 ps
   clock_slew: after pass 3, 1244 leaf nets, worst 54.8 ps at SS, 4 over 47 ps
   clock_slew: after pass 4, 1246 leaf nets, worst 49.1 ps at SS, 1 over 47 ps

The overflow and wire length above are those of the first route; the later
whole routes of the step print no congestion report.

Detailed routing
----------------

``make route THREADS=14`` in the same checkout started at 01:07 and was
stopped with the machine at 01:10, in pin access. It was started again at
01:20 with the same flow (5edbbe1, whose flow is that of f19f373) and wrote
``5_route.odb`` at 04:28, with no marker after seven iterations (3 h 3 min
22 s, peak 33.5 GB, 634,857 um, 751,999 vias). Pin access took 5 min 7 s
before it.

=========  ==================  ====================  ===================
iteration  layout-3 markers    layout-5 markers      layout-5 time
=========  ==================  ====================  ===================
0          20,317              22,120                36 min 44 s
1          3,024               2,830                 52 min 5 s
2          2,159               2,101                 32 min 30 s
3          69                  82                    22 min 10 s
4          2                   11                    8 min 44 s
5          2                   11                    2 min 11 s
6          0                   0                     28 min 51 s
=========  ==================  ====================  ===================

The routing took 36 minutes longer than layout-3's with 4,300 fewer cells,
most of it in iteration 1 and in the last one, which took 29 minutes to
clear 11 markers on M2 to M4.

Hold on the routed layout
-------------------------

``make signoff THREADS=14`` in the same checkout, pulled to 40491b8 (whose
flow after detailed routing is that of f19f373, apart from the hand-off
views), started at 04:33 from the extraction. The hold ECO at FF with the SI
pins timed found 204 endpoints, worst -16.36 ps at
``u_line_buffer.u_bank2.u_macro/wd_in[33]``, and inserted 222 buffers::

   eco: hold at FF, before
   worst slack min -16.36
   [INFO RSZ-0046] Found 204 endpoints with hold violations.
       final |       0 |     222 |            0 |    +0.1% |   4.136 |   0.000 | u_stream_transmit.tx_tdata[39]$_DFF_P_/D

We read the misses in sessions of our own at FF with ``flow/eco_hold.sdc``,
on the routed layout with its extracted parasitics, on ``5_1_grt.odb`` with
placement parasitics and the tree stage's clock wire setting (M5), and on
``5_1_grt.odb`` routed globally again with global-route parasitics. Of 161
endpoints under 0 ps routed (a per-pin count), 48 are write-data pins of
line-buffer banks 0 to 3, 106 are register D pins (``tx_tdata``,
``request_merge_data``, ``command_read_data``) and 7 are SI pins.

Write-data pin ``u_line_buffer.u_bank2.u_macro/wd_in[33]`` at FF (ps):

=====================================  ==========  ============  =======
                                       placement   global route  routed
                                       (M5 clock)
=====================================  ==========  ============  =======
launch clock at ``stage_data[161]``    279.0       n/a           251.8
bank clock pin                         290.5       n/a           274.6
hold slack                             -3.94       -1.74         -16.36
=====================================  ==========  ============  =======

Placement parasitics put the bank's clock, through its gate and five delay
buffers, 15.9 ps later than routed, and the launching register's clock,
through four levels of a large gated subtree, 27.2 ps later. The bank thus
ends 22.8 ps after the register instead of 11.5 ps, and its 50 ps hold
time is not met. Between global route and the routed layout, the hold
slack of endpoints under 40 ps at global route moved by a median of -7.9 ps on bank pins (5th percentile -14.8 ps), -0.3 ps on D
pins (-9.2 ps) and -0.7 ps on SI pins (-2.4 ps). A hold repair at FF on
global-route parasitics with a 15 ps margin would have covered 159 of the
161 routed misses, but would have worked on 2,035 endpoints, against 82
under 0 ps there. The tree stage's margin is not enough on the bank pins.

A trial of the planned fix at the tree stage: ``flow/hold.tcl`` in functional
mode on layout-5's ``4_2_cts_setup.odb`` (4 threads), with a hold uncertainty
of 23 ps on the eleven bank clock pins (the clock's 8 ps plus 15 ps) during
the repair, inserted 8,683 buffers against 7,743 without it (worst before
repair -87.42 against -72.42 ps, 3,520 against 3,401 endpoints). The trial
was not carried to routing, and the flow is unchanged.

Hold ECO routing
----------------

The ECO legalized its 222 buffers with every routed cell locked (largest
move 12.7 um) and cleared 444 nets for the router. Its first routing round
stopped at the end of iteration 0 (24 min 24 s, 780 markers) with DRT-1231 on
a scan enable pin next to a new buffer::

   [ERROR DRT-1231] Pin u_line_tracker.g_entry\[9\].mask\[36\]$_DFF_P_/SE does not have access point
   eco: routing round 1 stopped with DRT-1231 on 1 pins, wires of 1 more nets removed

The second round did not converge. We stopped it at 07:14, after iteration 4,
because the markers fell by a few tens an iteration and the sign-off could
not have followed within the session:

=========  ===================  ========================  ===============
iteration  layout-3 ECO         layout-5 ECO, round 2     round 2 time
=========  ===================  ========================  ===============
0          648                  1,680                     33 min 31 s
1          460                  1,285                     37 min 6 s
2          454                  1,275                     22 min 10 s
3          13                   810                       19 min 17 s
4          1                    784                       9 min 25 s
=========  ===================  ========================  ===============

After iteration 4, 391 of the 784 markers were metal spacing on M2 and 50 on
M1, with 66 shorts on M2 and 78 on M3. Layout-3's single round, with 44
buffers, had cleared in seven iterations. We have not found the cause. The
round-1 wiring that the stopped router left in the database is the first
suspect, since round 2 began with twice round 1's markers. The routed
database before the ECO (``5_route.odb``, no marker) is kept in the build
cache, and no ECO, finish or sign-off result exists for this run.

Not run: the setup ECO, finish, GDS, sign-off and the own layout checks.
