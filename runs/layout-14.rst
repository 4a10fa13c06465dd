layout-14: the third tree (gates with subtrees that stop), at 9e61d91
=====================================================================

``make signoff THREADS=14`` in a fresh clone at 9e61d91 with an empty build
folder, started at 20:20:11. The flow is layout-13's with the third tree
(run tree-4, trial p3e). This record was written while the run was still
going, and it ends where the run stood then.

==================  ======  ====================================================
stage               ended   notes
==================  ======  ====================================================
detailed placement  20:33   the same ``3_place.odb`` as layout-13 (MD5)
clock tree, hold    20:52   ``4_1_cts_tree.odb`` and ``4_cts.odb`` have the MD5
                            of trial p3e's, which ran at 8 threads; 4,289 func
                            and 661 shift hold cells
global route        21:06   clock leaves from 65.0 ps at SS (15 over 47 ps) to
                            46.7 ps after four passes, 18 drivers made stronger
                            and one leaf split; 1,126 hold buffers
detailed route      --      see below
==================  ======  ====================================================

Hold cells are counted from the databases, as instances named ``hold*``:
4,289 in ``4_3_cts_hold.odb``, 4,950 in ``4_cts.odb`` and 6,076 in
``5_1_2_grt_hold.odb``. The global route's database has 68,034 instances,
taps included, against layout-13's 67,939.

Detailed routing took three to four times as long as layout-13's on a
global route of the same congestion (32.60% against 32.74% of the
resources used, no overflow on either):

=========  ==============  =============  ==============  =============
iteration  layout-13       layout-13      layout-14       layout-14
           markers         time           markers         time
=========  ==============  =============  ==============  =============
0          19,960          6 min 17 s     23,734          22 min 30 s
1          2,998           7 min 20 s     3,529           33 min 49 s
2          1,933           4 min 28 s     2,418           26 min 54 s
3          62              2 min 21 s     124             16 min 29 s
4          10              23 s           16              7 min 14 s
5          10              0 s            3               3 min 56 s
6          0               19 s           3               2 min 13 s
=========  ==============  =============  ==============  =============

At 23:10 the router was in its 7th iteration with 3 markers. We did not
find why it is slower. The tree now has a subtree under each of about 450
gates, each with a root net of its own, and the tree builder gives root
nets a non-default rule (double spacing); we did not count those nets or
test whether they are the cause.

Not done at the time of writing: the routed-layout ECOs, the GDS, sign-off,
the own checks, the views, ``make handoff-check`` and ``signoff run
--release``. The run's build folder is ``/var/cache/mbx-run13`` on this
machine; ``make signoff THREADS=14`` in the same clone at 9e61d91 goes on
from the last stage whose database exists.
