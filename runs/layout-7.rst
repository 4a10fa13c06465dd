layout-7: SIGNOFF PASS, with hold at FF on global-route parasitics and ECOs that route nothing
==============================================================================================

The machine came back without its build cache once more. We ran the flow from
an empty build folder in a fresh clone: ``make cts THREADS=14`` at 902a911
from 21:06, then ``make signoff THREADS=14`` in the same clone pulled to later
commits, three times (below). The content stamps kept every stage whose
scripts had not changed, so each restart began at the first changed stage.
The RTL is that of 2bb10e4 (older-first response slots), which no earlier
layout run had.

=========  ========  ==================================================  =======================
commit     started   what changed for the run                            stages it ran
=========  ========  ==================================================  =======================
902a911    21:06     --                                                  synthesis to clock tree
875a7e4    21:43     hold at FF and setup at SS again on global-route    global route, detailed
                     parasitics (``flow/grt_hold.tcl``); the hold ECO    route (stopped at
                     repairs only under a trigger                        22:28)
a9dd0e1    22:29     the clock-leaf split divides all of a net's loads   global route, detailed
                                                                         route, hold ECO
                                                                         (stopped at 00:04)
57af0b2    00:07     the hold ECO swaps cells to RVT before any buffer   hold ECO to sign-off
                                                                         (electrical failed)
6b9d440    00:34     the setup ECO mends slew by swapping drivers to     setup ECO to sign-off:
                     faster twins; the three pending rows go             SIGNOFF PASS at 00:58
=========  ========  ==================================================  =======================

So no single commit ran every stage. Each restart began at the first stage
whose scripts' content had changed, and the stamps kept only stages whose
inputs are the same at 6b9d440. A run of ``make signoff THREADS=14`` at
6b9d440 from an empty build folder (run layout-8) was started at 01:01 to
show it in one go.

Layout-8 does not replay layout-7, although its inputs and thread count are
the same. Its netlist is the same file (same MD5), and its placement figures
are layout-7's, but the tree stage parts: the detailed placement inside that
stage read 532,036.4 um of HPWL before and mirrored 21,292 instances, where
layout-7 read 532,036.5 um and mirrored 21,293, and from there the func hold
repair put in 6,892 buffers (6,930 in layout-7) and the shift repair 568
(551). So a whole run at one commit gives another layout, and layout-7's
pass shows one layout that the committed scripts made, not every one.

Stages before routing
---------------------

This machine is about twice as fast as layout-6's.

=======================  ========  ===========================================
stage                    ended     figures (SS, func, unless named)
=======================  ========  ===========================================
synthesis                21:06     50,884 cells
floorplan                21:07
global placement         21:15
detailed placement       21:21     setup -4.21 ps after repair
clock tree and hold      21:43     gate balance: 26 clock buffers ahead of 24
                                   gates, ``clk_core`` registers at a 444.7 ps
                                   mean; 405 lockup latches; func hold at FF
                                   from -85.61 ps on 2,421 endpoints, 6,930
                                   buffers; shift hold at FF from -39.77 ps on
                                   544 endpoints, 551 cells
global route (a9dd0e1)   22:41     see below
=======================  ========  ===========================================

Global route, first try (875a7e4)
---------------------------------

The new FF session found -59.93 ps at FF (1,515 endpoints under its margins)
and put in 2,292 hold buffers; the SS session after it found setup at
-51.45 ps on 263 endpoints and repaired it to +3.30 ps. The worst hold path
was ``u_coherent_port.response_port_data[121]`` to
``u_coherent_port.g_slot[0].data[121]``: its capture clock came 120 ps after
the launch at FF, 88 ps of it on one wire, with 265 ps of slew at the input of
the leaf buffer ``clkbuf_leaf_7_u_coherent_port.g_slot[0].slot_clock``. The
net above that leaf, ``clknet_2_1__leaf_u_coherent_port.g_slot[0].slot_clock``,
drives nine leaf buffers and two registers (a lockup latch and a flop). The
clock-leaf step judged it a leaf, because a register hangs on it, and split
it; the split moved its driver to the middle of its registers alone, 50 um
from the nine leaf buffers that stayed on it. Of that step's 37 splits, 12
were of nets with loads other than registers (clock inverters on ten).

We stopped the run 18 minutes into detailed routing. a9dd0e1 makes the split
divide all of a net's loads (design review, case L12).

Global route (a9dd0e1)
----------------------

::

   clock_slew: before, 1218 leaf nets, worst 90.9 ps at SS, 30 over 47 ps
   clock_slew: after pass 4, 1254 leaf nets, worst 44.9 ps at SS, 0 over 47 ps
   clock_slew: 8 drivers made stronger, 38 leaves split

==========================  ==========================================  ========
session                     figures                                     ended
==========================  ==========================================  ========
global route, SS            overflow 0; setup repaired to +4.11 ps,     22:34
                            no hold miss at SS
hold at FF (new)            -16.49 ps before, 1,289 endpoints under     22:39
                            the margins, 1,449 buffers, 14.29 ps after
setup at SS (new)           -51.26 ps before on 264 endpoints, 31       22:41
                            cells resized (30 VT swaps), +2.73 ps
                            after, 33.56% of resources, 776,810 um
==========================  ==========================================  ========

The FF session's margins are 15 ps at the registers, 22 ps at the macros and
42 ps at ``u_command_port.command_read_data``, taken from layout-6's routed
and global-route slack (``flow/grt_hold.tcl``).

Detailed routing
----------------

Detailed routing wrote ``5_route.odb`` at 23:48 with no marker after six
iterations (1 h 4 min 33 s on 14 threads after 2 min of set-up and pin access,
peak 31.8 GB), 644,854 um of wire.

=========  ================  ================  ================
iteration  layout-6 markers  layout-7 markers  layout-7 time
=========  ================  ================  ================
0          21,165            22,109            14 min 5 s
1          3,184             3,414             19 min 45 s
2          2,351             2,306             15 min 32 s
3          110               108               9 min 40 s
4          3                 3                 4 min 51 s
5          0                 0                 36 s
=========  ================  ================  ================

Hold ECO
--------

On the extracted routed layout at FF with the SI pins timed, 5 endpoints were
under the ECO's 4 ps margin and one under 0 ps, against 182 and 73 in
layout-6::

   -9.90 u_line_table.u_bank.u_macro/addr_in[3]   from u_register_file.command_index[3]
    0.42 u_response_parser.line_data[437]/SI      from u_line_buffer.stage_data[453]
    2.15 u_response_parser.g_queue_slot[1].startup/D
    3.56 u_response_parser.g_queue_slot[0].startup/D
    3.68 u_response_parser.g_queue_slot[0].sequence_word[8]/D

At a9dd0e1 the ECO added 5 buffers, and its first routing round stopped on
DRT-1231 at a register's data pin, as in layouts 5 and 6::

   [ERROR DRT-1231] Pin u_line_tracker.g_entry\[9\].mask\[31\]$_DFF_P_/D does not have access point

The -9.90 ps path runs through four SLVT cells and an SLVT register (a clock
domain crossing from ``clk_cfg`` into the line-record bank's address). In a
session of our own on the same routed database, their RVT twins gave that
endpoint more than 0.42 ps, with setup at SS unchanged at +2.17 ps. We stopped
the second routing round at 00:04, and 57af0b2 makes the swaps a step of the
hold ECO, before any buffer (design review, case L9). The stage, run again
from the extraction at 57af0b2::

   eco_hold_swap: -9.90 ps at u_line_table.u_bank.u_macro/addr_in[3], 5 cells to try
   eco_hold_swap: 5 swaps kept, 0 reverted
   eco: worst hold slack 0.42 ps is not under 0.2 ps, no repair
   eco: 0 new or resized cells

So nothing was routed after detailed routing.

Setup ECO, finish and sign-off
------------------------------

The setup ECO found +2.17 ps at SS and nothing to repair. At 57af0b2,
finish and sign-off followed (GDS at 00:13), and sign-off failed one group::

   FAIL  electrical   11 of 13 items passed, 221 s
           fail slew/func/SS: 9 pins over; worst _49457_/A1 0.3327 ns (at most 0.32), u_request_path.request_merge_data[312]$_DFF_P_/SI 0.3296 ns (at most 0.32)
   FAIL  slack        36 of 38 items passed, 223 s
           fail pending/setup/func/SS: nothing fails under the pending row mailbox_engine:slack:setup/func/SS: remove the row
           fail pending/hold/shift/*: nothing fails under the pending row mailbox_engine:slack:hold/shift/*: remove the row

The nine pins are on nets of three drivers, two scan flops
(``u_request_path.request_merge_data[315]`` and ``[509]``) and one OAI21. The
setup ECO's own session read the same nine pins and the same 332.68 ps. No
step after global route repaired slew, and the hold buffers put in there
lengthened these nets. We stopped the sign-off command during its timing
audit. 6b9d440 gives the setup ECO a slew step that swaps each such driver to
its faster twin (same footprint, nothing routed), and empties the pending
list (the clock pins were at most 45.5 ps at TT in a session of our own on
the flow's extraction). The run from the setup ECO::

   eco_setup: slew pass 1, 9 pins over their limit
   eco_setup: u_request_path.request_merge_data\[315\]$_DFF_P_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L for slew
   eco_setup: _56292_ OAI21x1_ASAP7_75t_R to OAI21x1_ASAP7_75t_L for slew
   eco_setup: u_request_path.request_merge_data\[509\]$_DFF_P_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L for slew
   eco_setup: slew pass 2, 0 pins over their limit
   eco_setup: 3 cells swapped to another threshold voltage, 65643 signal nets still wired

Sign-off (signoff 1.6d, ``-j 14``, 00:37 to 00:58)::

   SIGNOFF PASS mailbox_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  =====================  ======================================
figure                     layout-7               layout-3 (last whole run)
=========================  =====================  ======================================
setup, func, SS            +2.17 ps               -35.6 ps
hold, worst                +0.42 ps (shift, FF)   -7.3 ps (shift, FF)
hold, func, FF             +2.15 ps               met
clock-pin slew, TT         45.5 ps                69.6 ps (4 pins over 60 ps)
max slew pins, SS          0                      0
IR drop                    1.07% (7.5 mV)         0.88%
power                      33.79 mW               33.48 mW
wire length                644,854 um             601,270 um
placed cells               66,229                 74,382
mutants                    29 of 30, 20 of 20     --
=========================  =====================  ======================================

``runs/signoff.csv`` is this run's record. The project's own checks, run
beside the command, all passed (``make -k own-checks layout-checks``):
four-state run, no 256x128 macro, SLVT share 720 of 66,229 cells (1.1%),
cell count 50,873, floorplan (die 204.606 x 145.800 um, 1.4033 to 1, 53.00%),
scan enable (14,936 scan flops and 135 clock gates), the scan shift simulation
(16 chains of 933 to 934 flops with 405 lockup latches, 196 s) and the clock
reports. On the final layout at SS the ``clk_core`` port registers lie from
-31.4 to +45.4 ps about their mean of 438.7 ps (38.8 ps at most after the
tree stage), over the plan's 30 ps; sign-off's port-skew check gives 40.7 ps
at worst, against its 58.8 ps.

Hold buffers
------------

=======================  ==========  ==========  ==========
cells                    layout-3    layout-6    layout-7
=======================  ==========  ==========  ==========
func, tree stage         8,484       7,821       6,930
shift, tree stage        9,926       38          551
FF, global route         --          --          1,449
routed-layout ECO        44          (190)       0
=======================  ==========  ==========  ==========

Stage times
-----------

From the times the databases were written. The stages of the three restarts
are counted once, from the start of the stage in the run that kept them.

=======================  ========  ========
stage                    ended     took
=======================  ========  ========
synthesis                21:06     0:01
floorplan                21:07     0:01
global placement         21:15     0:08
detailed placement       21:21     0:05
clock tree and hold      21:43     0:22
global route             22:41     0:12
detailed route           23:48     1:07
hold ECO                 00:09     0:02 (from 00:07)
setup ECO                00:35     0:01 (from 00:34)
finish and GDS           00:37     0:02
sign-off                 00:58     0:21
=======================  ========  ========

The sum is about 2 h 20 min on 14 threads, against the 5-hour goal;
layout-8 measures it in one run.
