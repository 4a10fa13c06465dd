hold-2: Hold margins from release 1.1's own deltas
====================================================

Release 1.1 repairs hold at FF twice before routing: the tree stage to
12 ps on placement parasitics, and global route to 15 ps (22 ps at the
macros, 42 ps at ``command_read_data``) on global-route parasitics. Both
margins came from layout-6's routed layout on release 1.0's tree, and the
tree stage's margin alone brought 4,289 of release 1.1's 5,415 func hold
cells. We measured what each stage's estimate loses once routed on
release 1.1's own databases (run layout-15) and set the margins from that.

Deltas
------

``flow/hold_delta.tcl`` now also times the tree stage's database
(``HOLD_DELTA_STEP=tree``: ``4_cts.odb`` on placement parasitics with the
clock wires on M5, as ``flow/hold.tcl`` repairs it). Each table below gives
later-less-earlier hold slack at FF, per data pin of a register or macro,
for pins under 20 ps at the earlier stage (pins above that are not decided
by a margin). Global route "before repair" is ``5_1_1_grt_setup.odb``;
routed is ``5_route.odb`` with its extracted parasitics.

=====================================  =====  ======  ======  ======  =======
stages (layout-15)                     pins   median  5%      1%      worst
=====================================  =====  ======  ======  ======  =======
tree stage to global route, before     3,039  +0.54   -4.84   -12.08  -18.57
its repair
tree stage to routed                   3,039  +8.21   -1.92   -5.47   -14.96
global route (after repair) to routed  1,207  +0.22   -2.79   -4.09   -7.29
=====================================  =====  ======  ======  ======  =======

Of the pins under 25 ps at global route (6,345), none lost more than
9.38 ps once routed. The macro pins under 40 ps lost at most 9.02 ps and
``command_read_data`` at most 5.27 ps, where layout-6 had lost 24 to 37 ps
and got its 27 ps extra.

So the tree stage's estimate is right on the median but spread by about
12 ps either way, and global route repairs every pin again on parasitics
that land within 7.3 ps of the routed ones. A tree-stage margin then buys
nothing that global route would not redo, and the global-route margin
only needs to cover its own worst loss.

Trials
------

Each trial copied layout-15's build folder into a clone of 536aac9 with
the margins changed, and ran ``make global-route THREADS=7`` (``THREADS=2``
for hold-2c), which redoes the tree stage from its tree (the same as
layout-15's until the hold repair) and global route. Cells are counted
from the databases by name (``hold*``); the repair's own message counts
fewer where it inserts in several passes. Power is ``make
power-estimate`` on ``5_1_grt.odb`` with layout-15's sign-off activities.

==========================  ==========  ==========  ==========  ==========
figure (global route)       layout-15   hold-2a     hold-2b     hold-2c
==========================  ==========  ==========  ==========  ==========
tree-stage margin (ps)      12          8           4           0
global-route margin (ps)    15, 22 at   10          10          10
                            macros
tree stage, func cells      4,289       3,759       3,162       2,631
tree stage, shift cells     661         364         278         291
global route, cells         1,126       521         1,011       1,416
func cells, both stages     5,415       4,280       4,173       4,047
placed cells                63,865      62,444      62,248      62,124
setup at SS                 +5.26 ps    +3.97 ps    +7.98 ps    +6.93 ps
power outside the SRAMs     10.61 mW    10.56 mW    10.56 mW    10.57 mW
==========================  ==========  ==========  ==========  ==========

The margins take about 1,200 cells off, and then stop mattering. At 0 ps the
tree stage still put in 2,631 func cells, for the 1,373 endpoints that miss
hold at FF before any repair (worst -40.37 ps). Those misses belong to the
built tree and no margin removes them; which branches they join was not
broken down here. Lowering the tree stage's margin from 4 to 0 ps
moved 531 cells to global route, which put back 405 of them. All three
trials miss the aim of 4,000 func cells (best 4,047, hold-2c), and none
reaches the aims of 60,000 placed cells or 10.42 mW outside the SRAMs.

Hold-2b's margins (tree stage 4 ps, global route 10 ps everywhere) went into
fff389a and run layout-16, since hold-2c's 126 fewer cells came with 1 ps
less setup and no margin at all ahead of global route. By the deltas above, a pin repaired to 10 ps at
global route should have ended at +2.7 ps or better once routed. It did
not: layout-16 had 29 SI pins under 0 ps once routed, which had missed
already on a fresh global route of global route's repaired database,
where the repair's own estimate read +6.01 ps (run layout-16). The deltas
here compare a fresh global route with the routed layout, and say nothing
of the repair's own estimate, so the 10 ps margin stands only with hold
judged again on a fresh global route.

Not done: the deltas were measured on layout-15's tree, not on layout-16's,
which has spare cells and its own placement.
