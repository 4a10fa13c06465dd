place-1: first placement at full size
=====================================

The flow ran from synthesis to detailed placement on a frozen copy of the RTL
of 18:46 (``make place`` into a scratch output folder, 37 minutes on eight
threads).

=============================  ==================
figure                         value
=============================  ==================
standard cells                 48,959 (13,484 flops)
cell area after synthesis      7,130 um2
macro area                     7,373.5 um2
core                           195.8 x 139.9 um
utilization at the floorplan   52.96%
SLVT instances                 11 of 51,948
scan chains                    16 of 842 to 843 flops
WNS / TNS (SS, func)           -871 ps / -1,071 ns
hold before the tree           +39 ps
=============================  ==================

The tool's own lines::

   tns max -1071130.00
   wns max -871.37
   u_response_parser.queue_read_pointer -> u_request_path.count_requests[31]  -871.37
   snoop capture to line state   -491.9  u_coherent_port.snoop_count[0] -> u_line_tracker.line_state[19]
   coh inputs   165.6   coh outputs   56.0   rx/tx inputs  188.1   rx/tx outputs  258.6

Every port path met. The misses were logic depth in the RTL: 32-bit event
counters whose increment condition came through the response parser's queue,
the snoop answer queue's "may issue" condition feeding every tracker entry and
the 256 line states, and the request path's core index fanning out to 48 entry
registers. The path that the plan expected to be critical, snoop capture to the
line state, missed by 492 ps. The placement stage had no setup repair yet.

The next step moves the counters' increment event and the snoop issue
condition onto registered state, and adds ``repair_timing`` to the placement
stage.
