layout-2: detailed routing, ECO, GDS and the whole sign-off run
==============================================================

The same clean clone as run layout-1, with its databases up to global routing
kept (``make`` redid only the stages whose inputs changed). The RTL is that of
the freeze (53e01eb). Detailed routing ran at commit 67b1e07 and the hold ECO
at 2ac1617, with ``THREADS=14``. Commits 67b1e07 to 2ac1617 change nothing
before detailed routing, so the databases up to ``5_1_grt.odb`` are those of
run layout-1. The hold ECO stopped in its routing (below), so fill, stream and
the whole ``signoff run`` are made on the routed database without any ECO, in a
build folder of their own (``build/noeco``), with ``flow/finish.tcl`` and
``flow/stream.tcl`` of commit 36ccade and ``signoff run -D flow_out=build/noeco``.
Their results follow in this record once the run has ended.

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
