eco-metal-2: metal-only rehearsal on release 1.2's base, stopped on DRT-1231
============================================================================

``make eco-metal-rehearsal THREADS=2 ECO_BASE=build/mailbox_engine`` wrote
``tests/cases/rehearsal.eco`` on layout-17's final layout: a
function-keeping pair of spare inverters (``spare_c23_inv_0``,
``spare_c38_inv_0``, 47 um apart) put between
``u_line_buffer.merge1_grant`` and ``u_line_buffer.merge2_grant``'s D, a
path with 997.4 ps of setup slack at SS. Then ``make eco-metal
ECO_CHANGES=tests/cases/rehearsal.eco ECO_BASE=build/mailbox_engine
THREADS=14`` ran in layout-17's clone at 07086a8 from 03:34. The guard
passed (7 edits, no cell changed, 5 nets to route again, 3 of them wired
and cleared).

The router went over the whole die. It read 1,529 violations after its
first pass and 1,478 after its second, on a layout that detailed routing
had left with none, and then stopped on pins of nets that the change does
not touch::

   [ERROR DRT-1231] Pin u_register_file.g_window_byte\[2\].value\[5\]$_SDFF_PN0_/SE does not have access point
   [ERROR DRT-1231] Pin u_stream_transmit.g_slot\[0\].data\[281\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_stream_transmit.tx_tdata\[423\]$_DFF_P_/D does not have access point
   Error: eco_metal.tcl, 474 eco_metal: routing round 1 stopped with DRT-1231 on 3 pins; their nets are added to build/eco-rehearsal/5_3_eco.odb.clear_nets for round 2

Round 1 took about 58 minutes. Round 2 was stopped at once, at the end of
the session's working time, so the sign-off of the change
(``make eco-signoff``) did not run.

This is layout-16's pattern again (runs eco-metal-1 and layout-16: about
1,500 violations after the second pass, then DRT-1231 on scan-flop pins
that no change touched), now on a signed-off base with different pins. So
a metal-only change cannot yet be routed on release 1.2, and the cause,
most likely in how the routed layout reads back into the router rather
than in the change, is still open (design review, section Release 1.2
work, case R8). What the 1,478 violations are was not looked at.
