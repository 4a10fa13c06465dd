repeat-1: Where the layouts parted
===================================

Runs layout-7 to layout-11 ran ``make signoff THREADS=14`` on the same
inputs and gave two layouts in four runs, and a fifth run at 6383493 gave a
third. We looked for the first command whose output differs on the same
input.

Method
------

A probe script (not committed, since it only wraps the stage scripts)
renamed each command that can change the database (``clock_tree_synthesis``,
``insert_buffer``, ``repair_design``, ``repair_timing``,
``detailed_placement``, ``optimize_mirroring``, ``global_connect``,
``global_route`` and ``source``, which covers our own scripts), and after
each call wrote the database and printed its MD5. Each session of the tree
stage and of global route was run twice at 14 threads on the same input:
the tree stage from layout-11's ``3_place.odb``, and each later session from
the first run's output of the session before it.

The stage databases of the earlier runs were compared first. ``1_synth.v``,
``2_floorplan.odb``, ``3_1_place_gp.odb`` and ``3_2_place_repair.odb`` have
the same MD5 in layouts 7 to 11. ``3_place.odb`` has three.

Findings
--------

=============================  ===========  =======================================
session (input)                checkpoints  result of the two runs
=============================  ===========  =======================================
tree stage (``3_place.odb``)   140          equal up to ``detailed_placement``
                                            (137), different from
                                            ``optimize_mirroring`` (138) on
hold repair, func              10           equal
hold repair, shift             10           equal
global route                   7            equal
hold at global route           14           equal
setup at global route          14           equal, ``5_1_grt.odb`` c9132afb
=============================  ===========  =======================================

The two tree-stage runs read::

   [INFO DPL-0020] Mirrored 21291 instances
   [INFO DPL-0022] HPWL after           533264.1 u

   [INFO DPL-0020] Mirrored 21292 instances
   [INFO DPL-0022] HPWL after           533264.5 u

The placement stage parts the same way. Its ``detailed_placement`` gave
023be1a2 in every session, and ``optimize_mirroring`` then gave ea15f911
(layouts 8 and 11, and a probe run), 19ab15ae (layout-9) or 724e7503
(layout-7).

In a session that reads the database and runs ``optimize_mirroring`` alone,
the result does not change. From checkpoint 137 it gave ec5c717a six times,
three at 14 threads and three at one thread, and from ``3_2_place_repair.odb``
``detailed_placement`` and ``optimize_mirroring`` gave 724e7503 twice. So
the command depends on the history of the session, most likely on the order
of objects in memory after the multi-threaded repairs, and not on the thread
count. We did not look inside the tool.

Fix
---

1e272b2 puts legalization in sessions of their own. The placement stage
runs its repairs in one session that writes ``3_2_place_repair.odb``, and a
second session reads it and runs ``detailed_placement`` and
``optimize_mirroring``. The tree stage writes ``4_2_0_cts_repair.odb`` after
its repairs and port-skew moves, and a second session legalizes it into
``4_2_cts_setup.odb``. No step was dropped, so the mirroring still saves
about 1% of wire length.

Two runs from empty folders
---------------------------

At 7bfd5b4, run layout-12 (``make signoff THREADS=14``) and a second clone
running ``make global-route THREADS=14``, each from an empty build folder,
ran side by side from 14:08. Every stage file through global route has the
same MD5 in both:

==========================  ========
file                        MD5
==========================  ========
``1_synth.v``               5f42bb61
``2_floorplan.odb``         4efad154
``3_1_place_gp.odb``        8c024d05
``3_2_place_repair.odb``    e8594c83
``3_place.odb``             724e7503
``4_1_cts_tree.odb``        72c6379a
``4_2_0_cts_repair.odb``    990eb05b
``4_2_cts_setup.odb``       32ac23dc
``4_3_cts_hold.odb``        2d479c31
``4_cts.odb``               f1950cde
``5_1_1_grt_setup.odb``     6faa79c2
``5_1_2_grt_hold.odb``      c9ce15dc
``5_1_grt.odb``             7bbe759a
``5_1_route.guide``         032ea749
==========================  ========

An earlier pair of the same kind at 371491e, stopped in the tree stage when
the tree changed, had matched through ``4_1_cts_tree.odb`` as well. Detailed
routing and the stages after it were run once, so their repeatability is
not shown here. Two runs are a small sample, and the mirroring's cause
inside the tool is not known, so a dependence on session history elsewhere
in the tool cannot be ruled out.
