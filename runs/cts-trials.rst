cts-trials: clock tree and hold repair
======================================

These runs shaped ``flow/cts.tcl``, ``flow/hold.tcl`` and ``flow/port_skew.tcl``.
The first used the placed database of run place-2 (48 tracker entries), the
others the placement of commit 53e01eb (36 entries), 8 threads. Arrivals are at
SS on placement parasitics, as ``flow/clock_report.tcl`` and the port-register
step print them.

Divided clock
-------------

With ``clk_cfg`` defined, the tree builder reported CTS-0179 (no path found) for
every ``clk_cfg`` register and put 29 delay buffers ahead of the divider's clock
gate. Building the tree with the generated clock deleted, and reading the
constraints again afterwards, treats the divider as one more gate::

   [INFO CTS-0036]  inserted 74 delay buffers    (with clk_cfg)
   [INFO CTS-0036]  inserted 99 delay buffers    (clk_cfg deleted)

=====================================  ===========  =============
mean insertion delay at SS             with clk_cfg  clk_cfg deleted
=====================================  ===========  =============
``clk_core`` registers                 400 ps       468 ps
``clk_cfg`` registers                  898 ps       424 ps
=====================================  ===========  =============

Hold repair and corners
-----------------------

With SS and FF in one session, hold repair saw clk_core to clk_cfg paths whose
fast-corner capture latency was the slow one's up to the divider. It inserted
6,809 buffers and left setup at -96 ps (``u_command_port.step`` to the register
file). Setup is now repaired at SS alone, and hold at FF alone, once with the
functional and once with the shift constraints.

=============================  ===============  ===================
after the tree                 SS and FF        SS, then FF alone
=============================  ===============  ===================
hold buffers (func)            6,809            5,251
hold buffers (shift)           35               37
setup WNS at SS                -96 ps           -11.6 ps
=============================  ===============  ===================

Of the 1,580 hold misses at FF before repair, most were port inputs: the
outside may change an input at the registers' mean clock arrival (the
specification's minimum input delay is 0), and a port register clocked later
than the mean needs that much delay on its input.

Scan enable
-----------

``scan_en`` is held by case analysis in both modes, and the resizer leaves a
constant net alone. Global routing showed it still on one port buffer::

   [WARNING GRT-0281] Net scan_en_buffered8217 has a large fanout of 15047 terminals.

``repair_design`` with the case analysis lifted gave it 250 buffers. Run before
the tree, the same repair also buffered the clock nets, and the tree built on
them had 1,226 ps of insertion delay, so it runs after the tree.

Port registers
--------------

====================================  ===============  ===============
port registers at SS (clk_core)       ICGx1 gates      all ICGx3
====================================  ===============  ===============
mean arrival after the tree           421.6 ps         372.6 ps
earliest and latest, from the mean    -30.8, +33.4     -38.0, +40.6
====================================  ===============  ===============

Moving port registers and gates to leaves nearer the mean brought the ICGx1
tree to -24 and +17 ps in a trial on run place-2's database. On the 36-entry
placement, moves without a limit (281 of them with ICGx3) overloaded some
leaves, and one gate moved 80 um drove its subtree's root with 150 ps of slew,
which left ``u_line_buffer.stage_data[45]`` 91.6 ps after the mean. With at
most three moves a leaf and gates within 30 um, the ICGx1 tree ended at -30.8
and +37.6 ps: no register or gate had a leaf near the mean within reach. The
30 ps bar is not met by these means, and the final figures are in the
sign-off record.
