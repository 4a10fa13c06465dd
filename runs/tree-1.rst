tree-1: Release 1.0 clock tree and hold cells, measured on layout-10
=====================================================================

We measured the clock tree of release 1.0 and the hold cells around it on
the final layout of run layout-10, before any change to the tree. Nothing
was built, placed or routed. Every figure below comes from ``make
tree-breakdown`` at 23bfeea, with layout-10's build folder and the folder of
``signoff run --release`` on it::

   make tree-breakdown THREADS=2 TREE_RUN=/var/cache/mbx-run9b/mailbox_engine \
     TREE_SIGNOFF=/var/cache/mbx-run9b/signoff-release

It runs five OpenROAD sessions one after the other in about four minutes,
each under 2.2 GB of memory:

=============================  ==========================  ==========================  ==================  ======
script                         database                    parasitics                  constraints         corner
=============================  ==========================  ==========================  ==================  ======
``flow/tree_breakdown.tcl``    ``6_final.odb``             sign-off's SPEF             ``func.sdc``        SS, TT, FF
``flow/hold_cells.tcl``        ``4_2_cts_setup.odb``       placement estimate, clock   ``func.sdc``        FF
                                                           wires at M5
``flow/hold_cells.tcl``        ``6_final.odb``, and the    sign-off's SPEF             ``eco_hold.sdc``    FF
                               stage databases' names                                  (SI pins timed)
=============================  ==========================  ==========================  ==================  ======

Sign-off's ``SS.spef``, ``TT.spef`` and ``FF.spef`` are one extraction, the
same file three times, and it matches the flow's ``6_final.spef`` line for
line below the date. So the corners differ only in their libraries, and the
insertion delays below are those of ``make clock-reports`` in the integration
notes (section Clocks) to the tenth of a picosecond.

Insertion by segment
--------------------

``flow/tree_breakdown.tcl`` walks each clock pin back to the ``clk_core``
pin through the tree's cells and reads the arrival (midway between early and
late, as the port budgets count it) at every input on the way. The trunk
runs from the ``clk_core`` pin to the clock pin of the gate that feeds the
register, the gate from its ``CLK`` to ``GCLK``, and the subtree from
``GCLK`` to the register. A cell's share is from its input to the next input
on the path, so it carries its output wire. Cells are told apart by the
names that their scripts give them: ``clkbuf`` and ``delaybuf`` from the
tree builder, ``_split`` from the clock-leaf step at global route,
``_balance`` from the gate balance, ``_macro_buffer`` and ``_clock_delay``
from the bank clock step. No ``clk_core`` register sits behind two gates, and
no inverter is on a clock path.

Port registers of ``clk_core`` (2,126; ps; levels are buffers in the
segment):

====================================  ========================  ========================  ===============
segment                               SS mean (min to max)      FF mean (min to max)      levels
====================================  ========================  ========================  ===============
**behind a gate (1,478)**
trunk                                 293.3 (259.8 to 345.5)    179.1 (153.4 to 207.7)    6.96 (6 to 10)
of it, port net to the first buffer   58.3                      35.3
of it, tree buffers                   109.1 (99.7 to 114.6)     63.4 (58.3 to 67.5)       3
of it, tree delay buffers             119.7 (92.2 to 178.8)     76.8 (56.2 to 109.9)      3.61 (3 to 7)
of it, balance buffers                6.1 (0 to 32.5)           3.6 (0 to 19.8)           0.35 (0 to 2)
gate, CLK to GCLK                     28.8 (24.9 to 31.0)       14.7 (12.7 to 16.1)
subtree                               116.6 (89.8 to 142.4)     72.0 (54.8 to 91.8)       3.70 (3 to 4)
total                                 438.6 (407.3 to 484.1)    265.7 (241.7 to 289.6)    10.66
**without a gate (648)**
trunk, port net to the first buffer   40.6                      18.6
tree buffers                          166.3 (142.1 to 186.2)    105.3 (89.3 to 122.2)     5.85 (5 to 6)
tree delay buffers                    226.5                     134.9                     13
split leaf buffers (94 registers)     5.5 (0 to 44.0)           3.3 (0 to 27.7)           0.15 (0 to 1)
total                                 438.8 (426.3 to 459.4)    262.1 (248.2 to 281.8)    19
**all 2,126**                         438.7 (407.3 to 484.1)    264.6 (241.7 to 289.6)
====================================  ========================  ========================  ===============

The balance buffers sit ahead of the gates of 515 of the gated port
registers. Split leaf buffers are on the paths of 9 gated port registers
(0.2 ps on average). The port net carries the SDC's ``BUFx4`` driver on
``clk_core`` and about 100 um of wire (``report_net clk_core`` and the
instance locations, in a session of our own on the same database, SPEF and
SDC at SS) from the pin at (0, 80) to the root
buffer ``clkbuf_0_clk_core`` at (101, 59), whose input sees 127 ps of slew at
SS. The ungated branch starts at ``delaybuf_79_clk_core``, 23 um from the
pin, and runs through 13 of the tree builder's delay buffers before its first
tree buffer.

The banks and all ``clk_core`` registers, SS (FF totals in the last line):

====================================  ========================  ========================  ========================
segment, SS                           banks (11)                registers behind a gate   registers without a gate
                                                                (12,249)                  (2,736)
====================================  ========================  ========================  ========================
trunk                                 256.3 (214.7 to 306.5)    310.9 (259.8 to 415.7)    439.1 (388.9 to 459.4)
of it, tree delay buffers             92.5 (52.9 to 148.5)      143.7 (92.1 to 252.5)     226.5
of it, balance buffers                0                         5.3 (0 to 32.6)           0
trunk levels                          6.45 (5 to 8)             8.70 (6 to 15)            19.00 (18 to 19)
gate, CLK to GCLK                     33.4 (30.6 to 36.1)       27.8 (24.1 to 38.0)
subtree                               154.0 (83.6 to 209.2)     105.5 (40.8 to 160.7)
of it, bank gate buffer               22.4 (22.0 to 22.5)
of it, bank delay buffers             131.4 (61.0 to 186.7)
subtree levels                        8.45 (4 to 12)            3.36 (2 to 4)
total at SS                           443.7 (420.2 to 485.3)    444.2 (384.0 to 489.4)    439.1 (388.9 to 459.4)
total at FF                           262.5 (242.3 to 289.8)    268.2 (228.1 to 301.1)    261.8 (228.6 to 282.3)
====================================  ========================  ========================  ========================

All 14,985 ``clk_core`` registers together arrive at 443.3 ps at SS (384.0
to 489.4) and 267.0 ps at FF, as in ``make clock-reports``. Each bank's clock
passes 1 bank gate buffer and 3 to 11 bank delay buffers after its gate.

Clock gates and port-skew moves
-------------------------------

Of the 135 gates, 109 have ``clk_core`` sinks: 98 over registers and 11 over
banks (the rest are the divider and the gates of ``clk_cfg``). Distance is
Manhattan, from the gate's ``GCLK`` pin to the centroid of the clock pins
whose nearest gate it is.

=================================  ========================  ========================
clock gates of ``clk_core``        register gates (98)       bank gates (11)
=================================  ========================  ========================
distance to their sinks (um)       6.3 (1.0 to 46.7)         3.1 (2.2 to 3.9)
CLK arrival at SS (ps)             355.1 (259.8 to 415.7)    256.3 (214.7 to 306.5)
CLK arrival at FF (ps)             215.2 (153.4 to 244.9)    153.9 (129.2 to 177.6)
=================================  ========================  ========================

The gates' own inputs thus spread over 156 ps at SS. The farthest register
gates are ``u_request_path.u_entry_gate.u_icg`` (104 registers, 46.7 um),
``u_line_buffer.u_stage_gate.u_icg`` (529, 31.6 um) and
``u_response_parser.g_queue_slot[1].u_slot_gate.u_icg`` (46, 27.0 um).

What the port-skew moves changed cannot be seen in the delays, because their
target leaves have been loaded, split and repaired since. The tree stage's
log names 88 registers and one gate moved in its two passes, all of them
late by 20.1 to 31.7 ps at SS on placement parasitics. On the final layout the
moved registers are still late, and the two port registers behind the moved
gate (``u_coherent_port.g_slot[0].u_slot_gate.u_icg``) are now the earliest
of all:

=============================  =====  ========================  ========================
port registers                 count  SS mean (min to max)      FF mean (min to max)
=============================  =====  ========================  ========================
moved                          88     449.2 (433.9 to 456.9)    270.7 (254.0 to 280.4)
behind the moved gate          2      407.3 (407.3 to 407.4)    241.8 (241.7 to 241.9)
not moved                      2,036  438.2 (418.9 to 484.1)    264.4 (248.2 to 289.6)
=============================  =====  ========================  ========================

Clock cells and their power
---------------------------

The script finds the cells by walking forward from the ``clk_core`` pin and
stops on any cell there that has no kind. Power is sign-off's own, per
instance, in the bench workload (TT, ``func``), from its ``instances.tsv``.

===================================  =====  =========  ===========
kind                                 count  area um2   power (mW)
===================================  =====  =========  ===========
tree buffers (``clkbuf``)            1,502  394.77     3.4353
tree delay buffers (``delaybuf``)    92     24.14      0.6362
split leaf buffers (``_split``)      38     10.26      0.1656
dummy loads (``clkload``)            470    50.40      0.0547
clock gates (``ICG``)                135    37.09      0.0547
balance buffers (``_balance``)       26     6.82       0.1525
bank gate buffers                    11     2.89       0.0198
bank delay buffers                   82     21.52      0.1723
lockup latches (``DLL``)             405    88.59      0.0284
total                                2,761  636.49     4.7195
===================================  =====  =========  ===========

The tree builder's report (``4_cts_tree.rpt``) agrees: 1,594 ``BUFx12f``
(our tree and delay buffers) and 470 dummies. The clock network that we counted is every buffer,
dummy and gate on the way from ``clk_core`` to a register, latch or macro
clock pin, including the divider and the ``clk_cfg`` gates, and without the
lockup latches. It sums to 4.69107 mW, sign-off's ``clock_power_mw`` of
4.691068 to the last digit shown. The lockup latches are in sign-off's
sequential power: 4.6527 mW of scan flops plus 0.0284 mW of latches give its
4.681087 mW. The power of the register clock pins is inside the flops'
internal power and was not separated. The table sums to 20.5866 mW over all
instances, and sign-off's 33.79 mW adds its 1.2 mW for each of the 11 macros.
So the clock network takes 13.9% of the block's power, and 40.5% of the
11.58 mW outside the macros. The delay, balance and bank delay buffers,
which only add delay, take 0.96 mW of it.

Hold cells
----------

A hold cell is an instance of a stage's output database that its input
database lacks. Every one found is named ``hold*`` and is a ``BUFx2_ASAP7_75t_R``,
except the shift stage's, which are all ``HB4xp67_ASAP7_75t_R``. All 8,930
are still in ``6_final.odb``. The counts match the stage logs (6,930, 551 and
1,449). The routed-layout ECO added none, since its worst hold slack was
0.42 ps after the five RVT swaps of ``5_3_0_eco_swap.odb``.

Each cell is classed by the endpoints that it reaches, on the final layout
at FF with the SI pins timed. A macro pin and an SI pin are classed by the
pin, any other endpoint by the start of its worst hold path. A cell that
reaches endpoints of several classes (212 cells) takes the class of the one
with the least slack.

==============================  =========  ==========  ============  ==========  =====
class                           tree func  tree shift  global route  routed ECO  total
==============================  =========  ==========  ============  ==========  =====
coherent port inputs            2,046      36          189           0           2,271
stream inputs                   1,856      11          22            0           1,889
register port inputs            130        0           20            0           150
register to register            1,228      26          437           0           1,691
macro pins                      1,619      6           359           0           1,984
SI pins                         50         469         421           0           940
other                           1          0           1             0           2
no hold path in ``func``        0          3           0             0           3
total                           6,930      551         1,449         0           8,930
==============================  =========  ==========  ============  ==========  =====

The three without a hold path are shift-stage delay cells ahead of the first
stages of the two reset synchronizers. The functional constraints drop hold
from the reset pins, while the shift constraints time every input.

Hold cells per path count the ``hold*`` cells of all stages on the worst
hold path of each endpoint that has at least one. Hold before repair is on
``4_2_cts_setup.odb`` at FF with placement parasitics and ``func.sdc``, as the
tree stage's functional repair saw it (under its 12 ps margin). Hold after
is the worst slack left on the final layout.

==============================  =========  ==============  ========  ========================  ========
class                           endpoints  cells per path  max per   before repair: under 12   after,
                                with one   (mean)          path      ps, under 0, worst (ps)   worst (ps)
==============================  =========  ==============  ========  ========================  ========
coherent port inputs            574        3.96            6         572, 567, -48.84          13.66
stream inputs                   443        4.27            6         442, 441, -47.44          10.68
register port inputs            61         2.46            3         60, 57, -13.09            18.47
register to register            1,127      1.92            6         753, 350, -51.88          2.15
macro pins                      634        3.28            11        580, 309, -85.61          7.36
SI pins                         783        1.21            7         13, 10, -50.10            4.98
other                           15         1.27            3         1, 0, +8.64               26.72
==============================  =========  ==============  ========  ========================  ========

The before-repair session finds the tree stage's own figures::

   [INFO RSZ-0046] Found 2421 endpoints with hold violations.
   worst slack min -85.61
   Hold slack before repair, 2421 endpoints under 12.0 ps

The mean slack of those endpoints was -24.77 ps at the coherent port inputs
and -31.92 ps at the stream inputs, against -1.32 ps from register to
register. A further 1,842 register endpoints reach a hold cell through a
shared net but have none on their worst path.

Slew inside the tree
--------------------

Worst slew at the input pins of the tree's own cells, not register or macro
clock pins:

=============================  =====  =====  =====  =================================================================
pins                           SS     TT     FF     worst pin
=============================  =====  =====  =====  =================================================================
tree buffer inputs (1,751)     145.6  141.2  144.2  ``clkbuf_leaf_10_u_stream_transmit.g_slot[0].slot_clock/A``
clock gate inputs (135)        42.5   37.6   36.1   ``u_register_file.g_table_data_byte[12].u_clock_gate.u_icg/CLK``
dummy load inputs (470)        65.4   47.1   38.0
register and macro clock pins  51.9   45.5   42.5   ``u_coherent_port.g_answer_slot[3].data[245]$_DFF_P_/CLK``
=============================  =====  =====  =====  =================================================================

The register clock pins read sign-off's 45.5 ps at TT. The worst internal
pin hardly changes with the corner, so its wire sets it. Its driver (from
the database alone, in another session of our own),
``clkbuf_2_3__f_u_stream_transmit.g_slot[0].slot_clock`` at (140, 19), feeds
12 leaf buffers, two of them (leaves 10 and 11) at (182 to 185, 51 to 56),
about 78 um away.

What the figures point to
-------------------------

The insertion of about 440 ps at SS is not set by the depth of the tree
alone. The tree builder's delay buffers give 120 ps of the gated port
registers' trunk and 227 ps (13 levels) of the ungated branch, and the bank
delay chains another 131 ps, so that every branch matches the slowest gated
subtree. Almost half of the hold cells (4,160 of 8,930, about four a path)
sit on the coherent and stream inputs, whose hold counts from the port
registers' mean arrival and so grows with its spread and its derate.

Not measured
------------

* Hold before the shift-stage and global-route repairs. The first needs
  the shift session's case handling of ``flow/hold.tcl``, and the second
  global-route parasitics, which need a routing command that we did not run.
  Their logs give 544 endpoints and -39.77 ps (shift, FF, placement
  parasitics) and 1,289 endpoints and -16.49 ps (global route, FF, with the
  extra margins).
* The delay that each port-skew move added or removed. Only the moved
  registers' arrival on the final layout is compared.
* Corner-specific extraction. Sign-off's three SPEF files are one, so TT and
  FF differ from SS in their libraries alone.
* The clock-pin share of the flops' power, and the area and power of the
  hold cells.
* The hold classes in shift mode. The final layout was classed with the
  functional constraints and the SI pins timed, not with ``shift.sdc``.
