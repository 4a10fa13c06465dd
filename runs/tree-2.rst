tree-2: Clock-tree trials for release 1.1
=========================================

Run tree-1 showed where release 1.0's insertion delay goes. A clock gate
drove 500 to 577 registers spread over the die's width from wherever
placement had put it, so the tree builder built a second die-wide tree below
each gate, and then padded the free registers' branch with 13 delay buffers
(227 ps at SS) to match. We tried trees on layout-11's placement
(``3_place.odb`` of run layout-11) before any of them went to routing.

All figures are at SS or FF on placement parasitics with the clock wires at
M5, from ``flow/clock_report.tcl`` (clk_core port registers, mean and range
of the arrival midway between early and late). The trials ran from a
scratch clone of the flow with at most 8 threads, beside other runs.

Tree only
---------

The first trials built the tree and stopped, so they have no gate step,
balance or port-skew moves.

==========================================  ==============  ========================  =============
trial                                       tree buffers    port registers at SS      clk_cfg at SS
==========================================  ==============  ========================  =============
release 1.0 settings                        1,500           435.6 (403.4 to 478.4)    398.0
gates split to 32 within 40 um              2,830           466.2 (415.2 to 503.1)    431.5
gates split to 16 within 25 um              4,690           485.2 (447.8 to 519.1)    453.7
split to 16, tree on ``clk_core`` only      605             330.3 (264.6 to 362.5)    1,032.8
==========================================  ==============  ========================  =============

Splitting alone made things worse, because the tree builder still built a
tree of its own below every copy and padded them all against each other.
Given only the ``clk_core`` net (``-clk_nets``), it left each copy to drive
its group directly, and the insertion fell by a quarter. The divided clock's
net was then unbuffered (1.03 ns), so it was added to the list with the nets
of the gates behind it that have more than 16 registers.

Tree stage
----------

These trials ran the whole tree stage of the flow, hold repair included.
Hold cells are counted by ``flow/hold_cells.tcl`` at FF with
``flow/eco_hold.sdc``.

====================================  ===================  ===================  ===========  ======  ======
trial                                 port regs, SS        port regs, FF        clk_cfg, SS  func    shift
====================================  ===================  ===================  ===========  ======  ======
layout-11 (release 1.0 flow)          449.8 (427.5-488.5)  271.0 (255.5-293.0)  380.5        6,892   568
t1 (371491e)                          311.6 (283.5-360.1)  191.9 (171.4-233.0)  397.6        6,172   451
t3 (7bfd5b4, same as run layout-12)   303.0 (279.4-319.5)  182.3 (163.9-201.4)  410.5        4,912   977
t4 (t3 and the divider moved)         304.0 (282.2-322.3)  182.9 (167.4-201.6)  326.4        3,878   909
====================================  ===================  ===================  ===========  ======  ======

In t1 the coherent port's 575 input registers, which have no gate, sat at
336.7 ps, 25 ps after the port registers' mean, and each input took five
hold buffers. Two things put them there. The tree builder padded the free
registers' branch by the gates' delay as it found it, with the copies still
ICGx1 at 200 ps of slew, and the gate step then made the copies stronger.
The free-branch step, with a 5 ps band, then added a buffer of its own. 7bfd5b4
sizes each copy by its group (ICGx2 to ICGx4) before the tree and balances
the free branch after the gate step, only when it is early. In t3 the free
registers came to 291.7 ps against 296.2 ps for the gated ones, the gate
balance added 213 buffers instead of 569, and the coherent inputs took 1,584
hold cells in func instead of 2,929.

The divided clock's gate is a sink of the main tree and drives a tree of
its own, so in t3 the ``clk_cfg`` registers arrived 105 ps after
``clk_core``'s. In shift mode, where ``clk_core`` clocks both, the paths
into the register file then missed hold by up to 84 ps. t4 moves the
divider's gate to the tree net that brings its registers nearest
``clk_core``'s mean (``flow/clock_drivers.tcl``), which took ``clk_cfg``
from 417.6 ps to 327.7 ps at SS and the register-to-register hold cells
from 1,140 to 197.

==============================  ============  =====  =====  =====
hold cells by endpoint, FF      layout-11     t1     t3     t4
==============================  ============  =====  =====  =====
coherent port inputs            2,071         2,929  1,757  1,765
stream inputs                   1,857         1,476  1,603  1,598
register port inputs            130           113    173    59
register to register            1,235         741    1,140  197
macro pins                      1,644         957    622    615
SI pins                         519           403    590    551
==============================  ============  =====  =====  =====

The macro pins took fewer cells once each bank's gate was moved so that
its clock arrives about 40 ps before the registers that capture its read
data (layout-11 had them together).

Open
----

The hold counts above are for the tree stage. Global route adds its own
repair, which took 1,449 to 1,515 buffers in release 1.0. The coherent and
stream inputs still take three to four cells a path, because an input
needs about 10% of the insertion delay in OCV and 8 ps of uncertainty on
top of its register's lateness. Run layout-12 went to routing with t3's
tree, since it had been started before t4 was tried. t4's divider move is
in the flow from the commit after release 1.1 and has been judged only at
the tree stage here.
