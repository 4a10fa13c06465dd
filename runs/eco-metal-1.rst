eco-metal-1: the metal-only stage's routing on layout-16's routed layout
=========================================================================

A trial of ``flow/eco_metal.tcl``'s routing, not a rehearsal: layout-16
has no sign-off, so its ``5_route.odb`` (no fill) stood in as the base.
``make eco-metal-rehearsal`` chose ``u_connection_table.read1_command``
(1,000.7 ps of setup slack at SS) through ``spare_c13_inv_0`` and
``spare_c53_inv_0``, 43 um apart. The guard passed (7 edits, 67,525 cells
unchanged, 5 nets to route again), and ``make .../5_3_eco.odb THREADS=14``
ran from 10:43 at 58516ca.

Every round stopped on DRT-1231, on the same pins, in the same order, as
layout-16's buffer ECO, which had added 29 cells where this stage added
none::

   [ERROR DRT-1231] Pin u_line_tracker.g_entry\[9\].mask\[34\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_stream_transmit.g_slot\[1\].data\[292\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_stream_transmit.g_slot\[1\].data\[353\]$_DFF_P_/D does not have access point

So the stops do not come from new cells at all. They come from routing
this routed layout again, whatever the change. ``pin_access`` alone on
``5_route.odb`` and on ``5_1_grt.odb`` (same cells, no detailed wires)
completed without a message about these pins (2 threads, 25 min each);
what differs inside the router's later passes was not found. The third
round was stopped at the session's end, after its second pass (1,527
markers).

Not done: the rest of the stage, its sign-off, and a rehearsal on a
signed-off base.
