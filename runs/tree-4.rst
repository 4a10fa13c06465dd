tree-4: Clock-tree trials of the third attempt (gates with subtrees that stop)
==============================================================================

Run tree-3 showed why layout-12's tree took 8.10 mW of clock power against
release 1.0's 4.69 mW: each gate copy drove its 16 registers itself, so every
buffer of the tree sat ahead of some gate and ran every cycle (4.59 mW in the
427 buffers feeding gates, against 1.00 mW). Layout-13, the flow at 7bb5045,
took 8.01 mW. The third attempt keeps the gates near their registers, but
gives each gate a subtree of its own that stops with it, with smaller leaf
buffers, so that most of the tree's buffers are again behind a gate.

All trials ran the whole tree stage (tree, legalization, func and shift hold
repair) on layout-13's ``3_place.odb`` from a scratch clone of the flow at
2eb2748 with the changes below, at 4 threads (p3e at 8), beside one another,
between 18:23 and 20:13. Insertion comes from ``flow/clock_report.tcl``
(``clk_core`` port registers, mean and range of the arrival midway between
early and late, placement parasitics, clock wires at M5). Func hold cells are
the tree stage's ``RSZ-0032`` line, which matched the database for the func
session in run tree-3; shift-mode cells were not counted, because that line
undercounts them.

Power estimate
--------------

Sign-off simulates the final netlist for its power, so a tree could not be
judged for power before routing. ``flow/power_estimate.tcl`` (``make
power-estimate``) takes sign-off's activity file of an earlier run on the same
RTL and applies it by name to any stage's database: logic pins keep their
synthesis names (97% of the pins at the tree stage). The clock network gets
the clock's activity ahead of the gates and, behind a gate, that gate's own
``GCLK`` activity from the file, looked up under the original gate's name for
a copy. A first version left the clock pins to OpenSTA's propagation; it gave
pins behind a buffer behind a gate the ungated clock's activity and put the
flops of trial p3d 0.8 mW higher than those of p3b.

Every figure below uses run layout-13's ``activity/activity.tcl`` and TT.

==========================================  ========  =============
database, mW outside the macros             estimate  sign-off
==========================================  ========  =============
layout-13, final, sign-off's SPEF           14.89     14.92
layout-13, ``4_cts.odb``                    14.71
layout-10 (release 1.0), ``4_cts.odb``      11.71     11.58 (final)
==========================================  ========  =============

On layout-13's final database the clock network reads 8.01 mW, as sign-off
does. The tree stage reads 0.2 mW under the final layout on layout-13 and
0.1 mW over it on layout-10, so a trial is judged against release 1.0's
11.71 mW at the same stage; the release's aim of 10% lower is 10.54 mW there.

Trials
------

=====  ===============================================================
trial  change against the flow at 2eb2748
=====  ===============================================================
p3a    gates copied to groups of 64 within 50 um (x plus y), every gate
       with more than 16 registers given to the tree builder, so it
       gets a subtree; buffers still all ``BUFx12f``
p3b    p3a with ``BUFx4f`` leaves (``-sink_clustering_buffer``) and no
       dummy loads (``-dont_use_dummy_load``)
p3c    p3b with groups of 32 within 35 um
p3d    p3b with a subtree for every gate with more than 4 registers
p3e    p3d with ``BUFx2`` balance buffers ahead of early gates in place
       of ``BUFx4f`` (9e61d91)
=====  ===============================================================

=========  ========================  ======  ===========  =========  ==========  =========
trial      port registers, SS        FF      clk_cfg, SS  func hold  clock, mW   outside
                                                                                 the macros
=========  ========================  ======  ===========  =========  ==========  =========
layout-13  303.4 (279.6 to 323.3)    182.8   327.4        3,919      7.92        14.71
p3a        313.9 (290.7 to 338.0)    190.6   354.8        4,023      6.09        12.83
p3b        323.9 (305.1 to 348.1)    190.9   361.6        4,874      4.58        11.31
p3c        325.4 (288.7 to 362.9)    192.2   427.7        4,863      6.42        13.15
p3d        325.5 (305.2 to 347.8)    191.6   376.0        4,402      3.99        10.87
p3e        324.9 (303.5 to 347.6)    191.2   376.0        4,289      3.83        10.73
=========  ========================  ======  ===========  =========  ==========  =========

Where the clock power goes (mW, count of cells):

=========  ======================  ===============  ======================
trial      buffers ahead of gates  gates            buffers behind a gate
=========  ======================  ===============  ======================
layout-10  393, 3.43               135, 0.06        1,790, 1.19
layout-13  836, 6.78               1,423, 0.98      45, 0.16
p3a        762, 4.72               488, 0.28        2,142, 1.09
p3b        590, 3.34               488, 0.30        1,343, 0.94
p3c        1,067, 5.06             859, 0.55        1,085, 0.81
p3d        428, 2.72               488, 0.23        1,953, 1.04
p3e        420, 2.56               488, 0.23        1,953, 1.04
=========  ======================  ===============  ======================

* Subtrees behind the gates (p3a) took the clock from 7.92 to 6.09 mW; the
  ``BUFx12f`` leaves behind the gates are cheap, but those of the free
  registers still run every cycle.
* ``BUFx4f`` leaves (p3b) took 1.5 mW more. A leaf drives 16 registers
  within 30 um, and the ``BUFx12f``'s own internal power (2.39 mW for 454 of
  them in layout-13's sign-off) was most of what it cost.
* Groups of 32 (p3c) nearly doubled the gates ahead of which the tree must
  reach, and the divided clock came out 100 ps late.
* In p3b, gates of 16 registers or fewer still drove their registers
  themselves over up to 50 um: 116 of them were early by more than 15 ps and
  took 309 balance buffers, and at global route 232 of their nets were over
  the clock-leaf target at their strongest gate (up to 78 ps at SS). With a
  subtree for every gate over 4 registers (p3d), 60 gates were early, 147
  balance buffers were added, and the global route's clock step ended at
  49.4 ps at SS (77.2 ps before it, 14 leaves over 47 ps; 19 drivers made
  stronger, no leaf split).
* ``BUFx2`` balance buffers (p3e) need fewer of them (139) and less power.

p3e is 8.4% under release 1.0 at the tree stage, short of the 10% aim, and
its port registers are 21 ps later than layout-13's, 5 ps over the 320 ps
aim at this stage; layout-13 lost 11.6 ps from the tree stage to sign-off.
Its func hold cells are 370 more than layout-13's. It went to routing as run
layout-14.

Failed starts
-------------

* The first start of p3a to p3c stopped in the tree builder with
  ``[ERROR CTS-0056] Error when finding -clk_nets in DB.`` The net names
  with brackets (``u_coherent_port.g_answer_slot\[0\].slot_clock``) were
  passed as a Tcl list, which braces them, and the tree builder splits the
  string at spaces. ``flow/cts.tcl`` now joins the names into one string.
* The second start stopped in ``flow/tree_balance.tcl`` with "the free
  registers share no branch of their own": it classed a register as gated
  only when a gate drove it directly, so every register behind a gate's
  leaf buffer counted as free. It now looks for a gate anywhere on the
  register's clock path.

Not done
--------

* Shift-mode hold cells of the trials, and hold repair at global route (the
  global route's clock step ran for p3b and p3d only, without its hold and
  setup sessions).
* A trial with smaller leaves than ``BUFx4f`` or a narrower balance band.
