layout-14: the third tree (gates with subtrees that stop), at 9e61d91
=====================================================================

``make signoff THREADS=14`` in a fresh clone at 9e61d91 with an empty build
folder, 20:20:11 to 23:42:05 (3 h 22 min). The flow is layout-13's with
the third tree (run tree-4, trial p3e).

It ended in ``SIGNOFF PASS`` (28 passed; frozen, antenna, rebuilt, levels,
faults and record not applicable), and the own checks beside it passed (15
passed, 0 failed, and the layout checks).

==================  ======  ====================================================
stage               ended   notes
==================  ======  ====================================================
detailed placement  20:33   the same ``3_place.odb`` as layout-13 (MD5)
clock tree, hold    20:52   ``4_1_cts_tree.odb`` and ``4_cts.odb`` have the MD5
                            of trial p3e's, which ran at 8 threads; 4,289 func
                            and 661 shift hold cells
global route        21:06   clock leaves from 65.0 ps at SS (15 over 47 ps) to
                            46.7 ps after four passes, 18 drivers made stronger
                            and one leaf split; 1,126 hold buffers
detailed route      23:15   0 markers after 8 iterations, 2 h 9 min (below)
hold ECO            23:18   worst 1.83 ps at FF on extracted parasitics with
                            the SI pins timed, nothing to repair; the swap step
                            found 5 paths under 4 ps (3.29 ps at an SI pin)
                            and no cell to swap
setup ECO           23:19   -41.02 ps at SS before it (TNS -7.01 ns, 447
                            endpoints at ``u_line_tracker.line_state``), +0.88
                            ps after 5 cells swapped to another threshold
                            voltage; outputs at the top 27.08 ps at worst
finish              23:20   ``6_final.odb``
sign-off            23:42   ``SIGNOFF PASS``
==================  ======  ====================================================

Sign-off's figures (``report.json``) against release 1.0 and layout-13.
Hold cells are counted from the databases (instances named ``hold*``); the
routed-layout ECO added none.

==================================  =============  =============  =============
figure                              release 1.0    layout-13      layout-14
==================================  =============  =============  =============
setup at SS (ps)                    +2.17          +1.15          +0.88
hold at FF, func / shift (ps)       +2.15 / +0.42  +5.08 / +4.60  +2.25 / +1.83
clock-pin slew at TT (ps)           45.5           52.0           35.1
clk_core arrival at SS (ps)         443.4          291.8          311.4
clk_core arrival at FF (ps)         --             176.5          182.9
clk_cfg arrival at SS (ps)          385.2          320.4          374.8
clk_core port skew, SS / FF (ps)    40.7 / --      34.0 / 27.5    37.9 / 29.3
clk_cfg port skew at SS (ps)        --             --             70.4
func hold cells                     8,379          5,247          5,415
shift hold cells                    551            864            661
placed cells                        66,229         63,777         63,865
cell area (um2)                     10,520.2       10,599.9       10,469.8
wire length (um)                    644,854        632,991        624,727
IR drop                             1.07%          1.09%          1.23%
power (mW)                          33.79          37.13          32.86
of it outside the SRAMs (mW)        11.58          14.92          10.66
of it clock network (mW)            4.69           8.01           3.84
==================================  =============  =============  =============

Power outside the SRAMs is 8.0% under release 1.0's, short of the 10%
aim by 0.24 mW; the tree stage's estimate (10.73 mW, run tree-4) was
0.07 mW over sign-off's figure. The ``clk_core`` port registers sit at
311.4 ps at SS, under the 320 ps aim, with 37.9 ps of skew at SS against
the plan's 30 ps. The divided clock's registers arrive 63 ps after
``clk_core``'s at SS, against 29 ps in layout-13: the divider step did not
bring them to the mean on this tree, and we have not traced why.

Hold cells are counted from the databases, as instances named ``hold*``:
4,289 in ``4_3_cts_hold.odb``, 4,950 in ``4_cts.odb`` and 6,076 in
``5_1_2_grt_hold.odb``. The global route's database has 68,034 instances,
taps included, against layout-13's 67,939.

Detailed routing took about six times as long as layout-13's on a
global route of the same congestion (32.60% against 32.74% of the
resources used, no overflow on either):

=========  ==============  =============  ==============  =============
iteration  layout-13       layout-13      layout-14       layout-14
           markers         time           markers         time
=========  ==============  =============  ==============  =============
0          19,960          6 min 17 s     23,734          22 min 30 s
1          2,998           7 min 20 s     3,529           33 min 49 s
2          1,933           4 min 28 s     2,418           26 min 54 s
3          62              2 min 21 s     124             16 min 29 s
4          10              23 s           16              7 min 14 s
5          10              0 s            3               3 min 56 s
6          0               19 s           3               2 min 13 s
7                                         0               11 min 2 s
=========  ==============  =============  ==============  =============

The 7th iteration took 11 min 2 s and ended with 0 markers. The
iterations add up to 2 h 4 min, and the stage ran from 21:06 to 23:15
(2 h 9 min) against about 21 min of iterations in layout-13. An earlier
version of this record, the README and the design review gave 55 min for
it, which neither the table nor the stage times bear out. The tree now
has a subtree under each of about 450 gates, and the tree builder gives
the upper nets of each tree a non-default rule (double spacing). In the
global route's database, 902 nets carry a non-default rule against 16 in
layout-13's (2,863 clock nets against 2,073). That is the likely cause of
the slower routing; it was not tested by a run without them.

``make handoff-check THREADS=6`` in the run's clone at 9e61d91, 23:47:27 to
00:00:56, wrote the views and passed on them (log lines: "hold shift FF:
1097 inputs timed, 0 under 0", "macro check PASS (0 failures)", "PASS").
Its tables were not yet copied into the integration notes.

Not done: ``signoff run --release``,
the layout picture, ``make tree-breakdown`` and the rebank figures on this
layout. ``runs/signoff.csv`` as the run wrote it (cell area 10,469.8 um2,
hold slack 0.00183 ns, power 32.8624 mW, setup slack 0.000883 ns, 50,430
timed endpoints, wire length 624,727 um; the other figures as release 1.0's)
is not committed, since release 1.0 stays current until those are done.
The run's build folder is ``/var/cache/mbx-run13`` on this machine.
