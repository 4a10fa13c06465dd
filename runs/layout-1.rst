layout-1: first full pass from a clean checkout
===============================================

``make signoff`` ran in a fresh clone with an empty build folder. The RTL is
that of the freeze (commit 53e01eb). The stages up to the clock tree ran at
commit 2363145 with ``THREADS=6``, and global routing, detailed routing and
everything after it at commit 6ff0036 with ``THREADS=14``; the commits between
them change no stage's inputs before the ECO. Figures are at SS in func unless
a line says otherwise.

========================================  ==============================
figure                                    value
========================================  ==============================
cells after synthesis                     50,054
scan flops                                14,911, 16 chains of 931 to 932
die, core                                 203.148 x 146.340 um, 198.828 x 142.020 um
utilization at the floorplan              52.88%
placement WNS, TNS (ideal clocks)         -29.3 ps, -0.074 ns
after the tree: WNS, TNS                  -11.6 ps, -0.044 ns
hold buffers, func at FF                  5,840 (2,318 endpoints, worst -86.5 ps)
hold buffers, shift at FF                 37 (30 endpoints, worst -34.6 ps)
port registers after the tree             mean 421.6 ps, -30.8 to +37.6 ps
global route overflow                     0 (27.3% of resources)
global route WNS, hold                    +5.07 ps, +13.16 ps
global route wire length                  692,226 um
========================================  ==============================

Detailed routing on 14 threads (24 to 28 GB) converged slowly. The router's
markers after each iteration:

=========  ==========  ===========
iteration  markers     elapsed
=========  ==========  ===========
0          26,383      38 min
1          4,400       48 min
2          3,370       38 min
3          104         26 min
4          5           10 min
5          5           2 min
=========  ==========  ===========

Iteration 0 left most of its markers on M2 and M3 (end-of-line keep-out,
metal spacing and shorts). When this record was written the router was in its
stubborn-tile iterations with 5 markers, so the ECO, fill, GDS, the views and
the complete ``signoff run`` of this pass had not been reached.

The tool's own lines::

   scan_stitch: 16 chains of 931 to 932 flops
   [INFO RSZ-0032] Inserted 5840 hold buffers.
   [INFO RSZ-0032] Inserted 37 hold buffers.
   port_skew: clk_core, 2121 port registers, mean 421.6, from 390.8 to 459.2
   Total          3627096        991091           27.32%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 26383.
   [INFO DRT-0199]   Number of violations = 4400.
   [INFO DRT-0199]   Number of violations = 3370.
   [INFO DRT-0199]   Number of violations = 104.
   [INFO DRT-0199]   Number of violations = 5.

Found on this pass and not yet in its stages before the ECO:

* The banks' clock gates drive the macros' clock pins (25 fF) alone, and the
  tree builder leaves such a net unbuffered. A slew query of the gates' outputs
  on the tree's database gave 385 ps at SS. The ECO's first step adds a
  ``BUFx12f`` after each of the eleven gates. The next pass should add them
  right after the tree.
* ``u_line_buffer.u_stage_gate`` drives its subtree's root with 150 ps of slew
  after setup repair, which leaves its chain-head register
  ``u_line_buffer.stage_data[45]`` (a port register through ``scan_in[9]``)
  111 ps after the port registers' mean at SS on the tree's database. The ECO
  upsizes every gate slower than 50 ps to ICGx3. In a trial session on the
  tree's database this gave 11 buffers and 12 upsized gates, but the slews that
  the same session reported afterwards had not changed, so whether the ECO
  mends them is still to be measured on the final layout.

Not run in this pass: the ECO, fill, GDS, views, ``make clock-reports``, the scan
shift simulation on the final layout, and the whole ``signoff run`` in both
modes. No pending list exists yet, because no whole run has been made.
