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
detailed route, iteration 0               26,383 violations, 48 minutes
detailed route, iteration 1               4,400 violations
========================================  ==============================

The tool's own lines::

   scan_stitch: 16 chains of 931 to 932 flops
   [INFO RSZ-0032] Inserted 5840 hold buffers.
   [INFO RSZ-0032] Inserted 37 hold buffers.
   port_skew: clk_core, 2121 port registers, mean 421.6, from 390.8 to 459.2
   Total          3627096        991091           27.32%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 26383.
   [INFO DRT-0199]   Number of violations = 4400.

Found on this pass and not yet in its stages before the ECO:

* The banks' clock gates drive the macros' clock pins (25 fF) alone, and the
  tree builder leaves such a net unbuffered. ``flow/clock_report.tcl`` style
  probes of the tree gave 385 ps of slew at SS. The ECO's first step adds a
  ``BUFx12f`` after each of the eleven gates. The next pass should add them
  right after the tree.
* ``u_line_buffer.u_stage_gate`` drives its subtree's root with 150 ps of slew
  after setup repair, which leaves its chain-head register
  ``u_line_buffer.stage_data[45]`` (a port register through ``scan_in[9]``)
  111 ps after the port registers' mean at SS on the tree's database. The ECO
  upsizes every gate slower than 50 ps to ICGx3.
