layout-8: make signoff at 6b9d440 from an empty build folder (stopped in detailed routing)
==========================================================================================

``make signoff THREADS=14`` in a fresh clone at 6b9d440, with an empty
build folder, from 01:01, to show run layout-7's pass in one run at one
commit. The run stopped at 02:50, in iteration 3 of detailed routing, when
the working session that had started it ended and its processes were
stopped; the ECOs, finish and sign-off did not run. It has no verdict, and
run layout-9 took its place.

It is not a replay of layout-7. The netlist is the same file (same MD5) and
the placement figures are layout-7's (setup -4.21 ps at SS, TNS -18.47 ps),
but the tree stage's detailed placement read 532,036.4 um of HPWL before it
and mirrored 21,292 instances, where layout-7's read 532,036.5 um and
mirrored 21,293. Every figure printed before that point in the stage's log
is the same in both runs, up to the setup repair after the tree (1 buffer
removed, 4 inserted, 118 resized in both). The cause was not found.

=======================  ========  ==============================  ==============================
stage                    ended     layout-8                        layout-7
=======================  ========  ==============================  ==============================
synthesis                01:02     50,884 cells                    the same netlist
global placement         01:11
detailed placement       01:15     setup -4.21 ps                  -4.21 ps
clock tree and hold      01:37     func hold from -85.61 ps on     -85.61 ps on 2,421, 6,930
                                   2,421 endpoints, 6,892          buffers; shift 544 endpoints,
                                   buffers; shift 561 endpoints,   551 cells
                                   568 cells
global route, SS         01:42     leaves: 107.9 ps before, 48.9   90.9 ps, 44.9 ps, 0 over;
                                   ps after pass 4, 1 over 47 ps;  +4.11 ps
                                   setup +4.29 ps
hold at FF               01:48     -15.48 ps, 1,316 endpoints,     -16.49 ps, 1,289, 1,449
                                   1,515 buffers                   buffers
setup at SS              01:50     -44.30 ps on 265 endpoints,     -51.26 ps on 264, +2.73 ps
                                   14 resized, +5.04 ps; 33.59%,   33.56%, 776,810 um
                                   777,652 um
=======================  ========  ==============================  ==============================

Detailed routing began at 01:50. Its last line, at 02:49:58, was 90% of
iteration 3 with 679 markers, after 21,844, 3,215 and 2,408 markers at the
end of iterations 0 to 2 (layout-7: 22,109, 3,414 and 2,306). The log of
that stage is the last thing the run wrote.
