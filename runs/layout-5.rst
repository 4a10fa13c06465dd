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

Detailed routing (``make route THREADS=14`` in the same checkout, at
5edbbe1, whose flow is that of f19f373) started at 01:07, once run layout-4
had been stopped. It had not ended when this record was written, and the ECOs
and sign-off were not run.
