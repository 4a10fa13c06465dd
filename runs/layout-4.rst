layout-4: make signoff with the round-robin pickers and the closure flow
=========================================================================

``make signoff THREADS=14`` from a clean checkout at commit 67d7878, with the
round-robin pickers (10647f3), the 1.4 to 1 die (8cd9974), the scan reorder on
the tree, delay cells in shift-mode hold repair, the clock-leaf step at global
route and one hold ECO for both modes. Synthesis, floorplan and placement had
been built in the same build folder from the same file contents at 4 and 6
threads (the stages are stamped by content, so ``make signoff`` took them as
they were), and the run itself started at the tree.

Stages
------

=================  ===============  ============================================
stage              time             figures
=================  ===============  ============================================
synthesis          2 min (4 thr.)   50,642 cells, 7,611.6 um2 of cells
floorplan          1 min            die 204.174 x 145.800 um (29,769 um2,
                                    aspect 1.4004), 53.00%
global placement   34 min (6 thr.)  pins placed again on the final placement
placement          8 min            setup -4.02 ps at SS, hold +41.08 ps
clock tree         28 min           setup -1.47 ps at SS; 325 lockup latches
hold, func         2 min            -58.33 ps at FF, 3,980 endpoints, 9,051
                                    buffers
hold, shift        2 min            -56.57 ps at FF, 880 endpoints, 538 cells
global route       6 min            overflow 0 at 32.55%, 753,673 um, setup
                                    +3.39 ps, hold +7.81 ps at SS
detailed routing   2 h 22 min       stopped after iteration 2, 2,178 markers
=================  ===============  ============================================

The tree stage added 9,589 hold cells against layout-3's 18,410, nearly all of
the cut in shift mode (538 against 9,926). Functional hold took more buffers
than in layout-3 (9,051 against 8,484), because this tree came out unbalanced:
its port registers spread from 377.9 to 488.1 ps at SS about a mean of 431.2
(``flow/clock_report.tcl`` on ``4_cts.odb``: 60.0 ps from the mean at SS and
45.6 ps at FF, against 29.3 and 27.6 in layout-3), and the port-skew pass
moved 2 registers and left 514 outside its 20 ps band with no leaf to take
them::

   port_skew: clk_core, 2121 port registers, mean 431.1, from 377.1 to 488.1
   port_skew: u_coherent_port.response_port_data[0]$_DFF_P_/CLK misses by 45.3, no leaf

The tree builder had clocked whole gate subtrees apart: right after the tree,
the 440 registers behind ``u_stream_receive.u_edge_gate`` came at 418.9 ps
and the 522 behind ``u_coherent_port.g_answer_slot[3]`` at 512.4 ps, with all
``clk_core`` registers at 480.9 ps. That is the cause that
``flow/gate_balance.tcl`` (a7a6c37) answers, and run layout-5 takes this run's
placement through the tree again with it. Sign-off's bar for port registers is
58.8 ps, so this layout would likely fail it.

At global route the clock-leaf step found 13 leaves over 47 ps at SS (worst
86.2 ps), split 14 and strengthened one in two passes, and left 2 over
47 ps (worst 56.0 ps at SS on global-route parasitics).

Detailed routing
----------------

Detailed routing started at 22:44 on 70,967 instances (layout-3: 78,422). Its
first pass took as long as layout-3's, 7 h 24 min of CPU and 39 min 53 s at
14 threads, so the router's time follows the die rather than the cell count.

=========  ==================  ==================
iteration  layout-3            layout-4
=========  ==================  ==================
0          20,317, 37 min 37 s 21,573, 39 min 53 s
1          3,024, 45 min 7 s   3,011, 51 min 11 s
2          2,159, 29 min 18 s  2,178, 44 min 52 s
=========  ==================  ==================

Iterations 1 and 2 shared the machine with run layout-5's tree and global
route at 4 threads and with a CI run at 8. The markers fell as in layout-3, so
routing looked on course, but the run was stopped at 01:07, at the start of
iteration 3, to give the machine to layout-5's detailed routing: this layout's
port registers were already past sign-off's bar, and the machine holds one
detailed routing at a time. The ECOs and sign-off were not run.
