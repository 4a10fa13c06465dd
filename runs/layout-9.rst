layout-9: SIGNOFF PASS from one make signoff at one commit
===========================================================

``make signoff THREADS=14`` in a fresh clone at 2ffe1aa, with an empty build
folder, from 02:57:59 to 05:41:25 (2 h 43 min), ended in ``SIGNOFF PASS``
with every own check passing beside it (make's exit status 0). Nothing was
restarted, and no stage was kept from an earlier run. The scripts of every
stage are those of 6b9d440, at which layout-7 passed after four restarts;
the commits between them change records and documents only.

Verdict (signoff 1.6d, ``-j 14``)::

   SIGNOFF PASS mailbox_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks (``make -k own-checks layout-checks``, run beside the command):
four-state run, no 256x128 macro on the netlist and the final layout, SLVT
share, cell count, floorplan, scan enable (14,936 scan flops and 135 clock
gates), scan trace (16 chains of 933 to 934 flops, 405 lockup latches), the
scan shift simulation on the final layout (16 chains pass, 312 s) and the
clock reports; 15 and 16 passed, 0 failed.

A replay of layout-7
--------------------

This run made layout-7's layout again. Its routed database
``5_route.odb`` has the same MD5 as layout-7's
(b185b5e9622b9dad1a9e18abe4f01ec0), the hold ECO chose the same five swaps
(same ``5_3_0_eco_swap.list``), the setup ECO made the same three slew swaps,
and ``signoff run --record`` wrote a ``runs/signoff.csv`` equal to
layout-7's, line for line. Every sign-off figure is therefore layout-7's:

=========================  ========================================
figure                     layout-9 (sign-off)
=========================  ========================================
setup, func                +2.17 ps at SS, +128.3 ps at TT,
                           +194.8 ps at FF
hold, func                 +2.15 ps at FF, +12.4 ps at TT,
                           +26.2 ps at SS
hold, shift                +0.42 ps at FF
clock-pin slew, TT         45.5 ps
IR drop                    1.07% (7.5 mV)
power                      33.79 mW
wire length                644,854 um, 0 router markers
placed cells               66,229
synthesized cells          50,873
mutants                    29 of 30, 20 of 20
coverage                   100% of lines and branches
=========================  ========================================

Layout-8, at 6b9d440 with the same thread count, had parted from layout-7
inside the tree stage (``runs/layout-8.rst``); this run did not. Its tree
stage's detailed placement read 532,036.5 um of HPWL, as layout-7's did, and
the func hold repair inserted 6,930 buffers, as in layout-7. So the flow
repeats to the cell at 14 threads in two runs of three; what made layout-8
differ was not found.

Stage times
-----------

``flow/stage_times.sh`` on this run's build folder, from the start of make:

=======================  ========  ========
stage                    ended     took
=======================  ========  ========
synthesis                02:58     0:00
floorplan                02:59     0:00
global placement         03:08     0:09
detailed placement       03:12     0:04
clock tree and hold      03:34     0:21
global route             03:48     0:14
detailed route           05:06     1:17
hold ECO                 05:09     0:02
setup ECO                05:10     0:01
finish                   05:11     0:01
GDS                      05:13     0:01
sign-off and own checks  05:41     0:28
=======================  ========  ========

The whole ``make signoff`` took 2 h 43 min on 14 threads, against the goal
of 5 hours. Detailed routing took 1 h 15 min 16 s of router time (layout-7:
1 h 4 min 33 s), and sign-off 28 min (layout-7: 21 min): during routing, one-
thread OpenROAD sessions of our own ran beside it on this machine, and the
sign-off of run layout-10 ran beside this run's.
