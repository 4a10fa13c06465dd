place-2: placement with setup repair, timing within 1% of the period
====================================================================

The RTL of commit f44a6ae (counters with a registered event, the snoop's bank
read ahead of the window check, the parser's registered match, the tracker's
registered line decode and grant bypass) went through ``make place THREADS=8``:
synthesis, floorplan, timing-driven global placement, scan swap and stitching,
``repair_design``, ``repair_timing`` and detailed placement, 36 minutes.

=============================  ==================  ==================
figure                         place-1             place-2
=============================  ==================  ==================
standard cells (synthesis)     48,959              52,708
flops                          13,484              15,835
core                           195.8 x 139.9 um    201.9 x 144.2 um
utilization at the floorplan   52.96%              52.9%
WNS at SS, func                -871 ps             -9.8 ps
TNS at SS, func                -1,071 ns           -0.019 ns
hold at SS, ideal clocks       +39 ps              +38 ps
hold at FF, ideal clocks       --                  -4.0 ps
SLVT instances                 11 of 51,948        206 of 55,506 (0.4%)
scan chains                    842 to 843 flops    989 to 990 flops
=============================  ==================  ==================

The tool's own lines::

   [INFO RSZ-0094] Found 1589 endpoints with setup violations.
   final |  3 | 227 | 0 | 0 | 0 | +0.0% | 0.907 | -80610.1 | 0.0 | 0 | u_line_tracker.readback_pending\[73\]
   [INFO RSZ-0051] Resized 227 instances: 17 up, 0 up match, 0 down, 210 VT
   tns max -19.44
   wns max -9.77
   u_coherent_port.slot_valid[0] -> u_line_buffer.stage_data[257]   -9.77

Before repair, the same netlist on global placement was at -499 ps after
``repair_design`` (build of the timing estimate, ci-flow plus repair_design). The
setup repair closed it mostly by swapping 210 cells to a faster flavour, which
keeps SLVT at 0.4% of instances. The worst paths left are the snoop answer
queue's slot state into the line buffer's stage data, the grant tag into the
read-back marks, and one counter's own add. All are within 10 ps.

``make place-corners`` (flow/report_corner.tcl) timed the same database at the
fast corner: setup +226 ps, hold -3.96 ps, on the line buffer's write data into
the banks (``u_line_buffer.stage_data[57]`` to ``u_bank0.u_macro/wd_in[57]``).
Hold is repaired after the clock tree, which the flow does not have yet. Not
checked in this run: hold with a clock tree, and the shift mode. The placement still puts
part of the tracker's read-back marks in the south-east, next to the response
parser (see the layout picture), which a later run should look at.

Size: the timing changes grew the design to 52,708 cells. By the plan's rule
(nearest 50,000 cells between 35 and 48 entries) the tracker would now be smaller
than 48 entries; at about 168 cells an entry (synth-trial), 35 entries would give
about 50,500. The tracker stays at 48 in this run, and the choice is to be
redone at the next synthesis.
