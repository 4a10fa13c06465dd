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

Detailed routing began at 06:51. After iterations 0 to 2 it had 14,406,
2,532 and 2,091 markers, as layout-8 had (layout-9: 14,430, 2,822 and
1,955).
