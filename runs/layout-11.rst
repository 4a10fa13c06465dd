layout-11: make signoff at ef2e33a, the release commit, from an empty build folder
=================================================================================

``make signoff THREADS=14`` in a fresh clone at ef2e33a, with an empty
build folder, from 05:49:48, to show the release commit in one run.

It took layout-8's path, not layout-9's. Every line of its tree stage's log
and of its global-route hold session is layout-8's (times aside), and the
hold report after global route is the same file: the tree stage's detailed
placement read 532,036.4 um of HPWL before it (layouts 7 and 9: 532,036.5
um), and from there the func hold repair inserted 6,892 buffers (6,930) and
the shift repair 568 cells (551). So at 14 threads the flow has given two
layouts in four runs, two runs each, and they part at the first figure the
tree stage prints after its setup repair and port-skew step; the cause was
not found.

=======================  ========  ==============================  ==============================
stage                    ended     layout-11 (as layout-8)         layout-9 (as layout-7)
=======================  ========  ==============================  ==============================
synthesis                05:50     50,884 cells                    the same netlist
global placement         06:02
detailed placement       06:07
clock tree and hold      06:34     func: 2,421 endpoints, 6,892    func: 2,421 endpoints, 6,930
                                   buffers; shift: 561 endpoints,  buffers; shift: 544 endpoints,
                                   568 cells                       551 cells
global route             06:51     leaves 48.9 ps at worst after   44.9 ps, 0 over; hold at FF
                                   pass 4, 1 over 47 ps; hold at   -16.49 ps, 1,449 buffers; setup
                                   FF -15.48 ps, 1,515 buffers;    +2.73 ps
                                   setup -44.30 to +5.04 ps
=======================  ========  ==============================  ==============================

Detailed routing began at 06:51 and wrote ``5_route.odb`` at 08:16 with no
marker (1 h 21 min 47 s of router time). It needed more iterations than
layout-9: 14,406, 2,532, 2,091, 93, 17, 16 and 16 markers at the end of
iterations 0 to 6 (EOL, metal spacing, shorts and EOL keep-out on M2 to M6),
then 0 after the seventh, a stubborn-tiles pass (layout-9: 0 after
iteration 5).

After routing:

* Hold ECO: two paths under the 4 ps margin at FF, the worst 3.39 ps
  (``u_response_parser.line_data[487]``), no swap to try, and nothing under
  the 0.2 ps buffer trigger: nothing changed.
* Setup ECO: -14.74 ps at SS before (TNS -344.61 ps), +1.32 ps after by
  threshold-voltage swaps; 7 pins over the slew limit, cleared in one pass;
  the outputs step found ``coh_snprsp_data[137]`` at -31.45 ps at the top
  (reference spread 70.20 ps) and swapped its path's three cells, after
  which the worst output was +7.23 ps (``coh_snprsp_data[213]``). 15 cells
  swapped in all, 65,678 signal nets still wired.
* Finish at 08:21, GDS at 08:22; sign-off and the own checks began then.

Sign-off (signoff 1.6d, ``-j 14``, 08:22 to 08:43)::

   SIGNOFF PASS mailbox_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks beside it passed (15 and 16 passed, 0 failed), and make
ended with status 0 at 08:43:54: the whole ``make signoff`` at the release
commit took 2 h 54 min on 14 threads (05:49:48 to 08:43:54). Sign-off figures: setup +1.32 ps
at SS, hold +3.39 ps at FF (func), clock-pin slew 46.7 ps at TT, IR drop
1.07%, 33.80 mW, 645,443 um, 66,262 placed cells. Its
``runs/signoff.csv`` was not committed: the committed one is layout-9's,
which layout-10's release run compared against.
