tree-3: Release 1.1 candidate tree measured on layout-12
========================================================

We measured the clock tree that release 1.1's flow builds, on the final layout
of run layout-12, and set it beside release 1.0's tree on layout-10 (run
tree-1). Nothing was built, placed or routed. In the new tree every gate is
copied to groups of at most 16 registers that the copy drives itself, the tree
builder buffers only ``clk_core`` and the divided clock's nets, and the gates,
the free registers' branch and the banks are balanced after it. Layout-12's
tree stage log has no line from the divider step of 6682609 and its balance
buffers are ``BUFx12f``, so its tree is the one from before that commit.

``make tree-breakdown`` at 7bb5045 stopped on layout-12 with "no bank delay
buffers (_clock_delay) on the clock network", because the new tree has none.
``flow/tree_breakdown.tcl`` now knows the new tree's cells by their names,
reports a kind that a tree does not have as an empty row, and stops only
when it finds no tree buffer, gate, register clock pin or port register.
Every figure below comes from ``make tree-breakdown`` at 1c16e72 with these
two commands, each about five minutes for five OpenROAD sessions one after
the other::

   make tree-breakdown THREADS=2 TREE_RUN=/var/cache/mbx-run11/mailbox_engine \
     TREE_SIGNOFF=/var/cache/mbx-run11/signoff/mailbox_engine
   make tree-breakdown THREADS=2 TREE_RUN=/var/cache/mbx-run9b/mailbox_engine \
     TREE_SIGNOFF=/var/cache/mbx-run9b/signoff-release \
     TREE_REPORTS=build/mailbox_engine/tree_breakdown_layout10

The databases, parasitics and constraints of each session are those of run
tree-1. On layout-10 the new script gives run tree-1's figures line for line,
apart from the new rows and the split of the free registers' path into the
trunk and the leaf. Those two parts add up to run tree-1's trunk (406.7 and
32.1 ps to 438.8 ps at SS for the ungated port registers). The two hold
reports are identical.

Insertion by segment
--------------------

A gated register's path is now the trunk from the ``clk_core`` pin to its
gate copy's ``CLK``, the gate, and the wire from ``GCLK`` to the register. A
free register's path is the trunk to the input of its leaf buffer, and the
leaf, which is that buffer and its wire. Tree delay buffers are the tree
builder's ``delaybuf`` cells. Levels are buffers in the segment.

Port registers of ``clk_core`` (2,126, of which 1,478 behind a gate; ps):

====================================  ======================  ======================  ======  ======  =========
segment                               layout-10 SS            layout-12 SS            10 FF   12 FF   levels
                                                                                                      10 / 12
====================================  ======================  ======================  ======  ======  =========
**behind a gate**
trunk                                 293.3 (259.8 to 345.5)  249.7 (225.6 to 270.3)  179.1   156.5   6.96 / 5.06
of it, port net to the first buffer   58.3                    55.9                    35.3    33.1
of it, tree buffers                   109.1                   192.6                   63.4    122.7   3 / 5
of it, tree delay buffers             119.7                   0.1 (3 registers)       76.8    0.1     3.61 / 0.00
of it, balance buffers                6.1 (515 registers)     1.1 (78 registers)      3.6     0.7     0.35 / 0.06
gate, CLK to GCLK                     28.8 (24.9 to 31.0)     44.3 (18.8 to 49.5)     14.7    22.5
below the gate                        116.6 (89.8 to 142.4)   1.0 (0.0 to 3.2)        72.0    1.1     3.70 / 0
total                                 438.6 (407.3 to 484.1)  295.0 (272.8 to 319.4)  265.7   180.1
**without a gate**
trunk                                 406.7 (394.4 to 418.3)  249.3 (232.8 to 261.9)  243.6   149.7   18 / 7
of it, port net to the first buffer   40.6                    42.3                    18.6    20.2
of it, tree delay buffers             226.5                   54.0                    134.9   30.1    13 / 2
leaf                                  32.1 (27.2 to 44.0)     34.1 (27.2 to 46.3)     18.5    19.8    1 / 1
total                                 438.8 (426.3 to 459.4)  283.5 (261.4 to 304.3)  262.1   169.5
**all 2,126**                         438.7 (407.3 to 484.1)  291.5 (261.4 to 319.4)  264.6   176.9
====================================  ======================  ======================  ======  ======  =========

The insertion at the port registers drops from 438.7 to 291.5 ps at SS. Below
the gates there is now only the gate's own wire, and the tree builder's delay
buffers are down from 120 ps (gated) and 227 ps (free) to nothing and 54 ps.
The gate itself is slower (44.3 against 28.8 ps), because a copy drives its 16
registers without a subtree. The free port registers now arrive 11.5 ps before
the gated ones at SS, where they arrived together on layout-10.

The banks and all ``clk_core`` registers, SS (FF totals in the last line):

===========================  ======================  ======================  ======================  ======================  ======================  ======================
segment, SS                  banks, layout-10 (11)   banks, layout-12 (11)   gated, layout-10        gated, layout-12        free, layout-10         free, layout-12
                                                                             (12,249)                (12,359)                (2,736)                 (2,763)
===========================  ======================  ======================  ======================  ======================  ======================  ======================
trunk                        256.3 (214.7 to 306.5)  187.8 (171.3 to 212.8)  310.9 (259.8 to 415.7)  247.3 (218.0 to 278.5)  407.5 (361.3 to 420.9)  245.9 (191.0 to 266.4)
of it, tree delay buffers    92.5                    24.6 (5 banks)          143.7                   0.0 (4 registers)       226.5                   54.0
of it, balance buffers       0                       0                       5.3                     1.6 (927 registers)     0                       0
trunk levels                 6.45 (5 to 8)           4.45 (4 to 5)           8.70 (6 to 15)          5.08 (5 to 8)           18 (17 to 18)           7 (6 to 7)
gate, CLK to GCLK            33.4                    40.5 (38.1 to 43.4)     27.8                    42.6 (18.8 to 53.4)
below the gate, or leaf      154.0                   36.0 (35.7 to 36.5)     105.5                   0.9 (0.0 to 3.8)        31.6                    32.0 (21.8 to 46.3)
of it, bank gate buffer      22.4                    35.8
of it, bank delay buffers    131.4 (61.0 to 186.7)   none
total at SS                  443.7 (420.2 to 485.3)  264.3 (246.1 to 292.1)  444.2 (384.0 to 489.4)  290.8 (266.5 to 320.5)  439.1 (388.9 to 459.4)  277.9 (222.7 to 304.4)
total at FF                  262.5                   150.3 (133.2 to 177.3)  268.2                   176.4 (151.8 to 202.6)  261.8                   164.8 (127.4 to 191.9)
===========================  ======================  ======================  ======================  ======================  ======================  ======================

All 15,122 ``clk_core`` register clock pins of layout-12 arrive at 288.4 ps
at SS (222.7 to 320.5) and 174.2 ps at FF, against 443.3 and 267.0 ps on
layout-10. Sign-off's ``clock_arrival_clk_core_func_SS_ns`` reads 0.2883. The
banks now arrive 26.5 ps before the gated registers at SS, where they were
level on layout-10, and no bank has a delay chain. The free branch had no
buffer of ``flow/tree_balance.tcl`` added (its log reads 291.7 against
296.2 ps at the tree stage), and no ``clk_core_regs_delay`` cell is on the
final layout.

Clock gates and port-skew moves
-------------------------------

Layout-12 has 1,423 gates, 1,288 of them copies (``_clone``). Of these, 1,397
have ``clk_core`` sinks: 1,386 over registers and 11 over banks. Distance is
Manhattan, from ``GCLK`` to the centroid of the clock pins that the gate
drives.

=================================  ======================  ======================
register gates of ``clk_core``     layout-10 (98)          layout-12 (1,386)
=================================  ======================  ======================
distance to their sinks (um)       6.3 (1.0 to 46.7)       1.4 (0.1 to 10.3)
CLK arrival at SS (ps)             355.1 (259.8 to 415.7)  249.0 (218.0 to 278.5)
CLK arrival at FF (ps)             215.2 (153.4 to 244.9)  154.9 (126.8 to 179.4)
=================================  ======================  ======================

The bank gates' inputs arrive at 187.8 ps at SS (171.3 to 212.8) against
256.3 ps. The tree stage's log names 123 distinct cells moved by the
port-skew passes, 120 registers and 3 gate copies:

=============================  =====  ======================  ======================
port registers, layout-12      count  SS mean (min to max)    FF mean (min to max)
=============================  =====  ======================  ======================
moved                          120    287.7 (268.9 to 304.3)  173.1 (158.1 to 185.4)
behind a moved gate            5      285.9 (278.9 to 291.8)  169.4 (167.8 to 170.1)
not moved                      2,001  291.7 (261.4 to 319.4)  177.1 (152.4 to 200.1)
=============================  =====  ======================  ======================

Clock cells and their power
---------------------------

Power is sign-off's own, per instance, in the bench workload (TT, ``func``),
from its ``instances.tsv``. The clock cells are every cell on the way from
``clk_core`` to a register, latch or macro clock pin, without the lockup
latches, as in run tree-1. On both layouts they sum to sign-off's
``clock_power_mw`` to the fourth decimal.

====================================  ===============  ===============
kind, count and mW                    layout-10        layout-12
====================================  ===============  ===============
tree buffers (``clkbuf``)             1,502  3.4353    428  5.6530
tree delay buffers (``delaybuf``)     92  0.6362       2  0.0149
split leaf buffers (``_split``)       38  0.1656       9  0.1006
dummy loads (``clkload``)             470  0.0547      242  0.1846
clock gates                           135  0.0547      1,423  0.8391
balance buffers (``_balance``)        26  0.1525       213  1.2606
bank gate buffers                     11  0.0198       11  0.0512
bank delay buffers                    82  0.1723       none
free branch buffers                   none             none
clock cells                           2,356  4.6911    2,328  8.1040
sign-off's ``clock_power_mw``         4.6911           8.1040
lockup latches (``DLL``)              405  0.0284      484  0.0511
flops (``SDFH``)                      14,936  4.6527   14,936  4.6580
hold cells (``hold*``)                8,930  0.3177    7,260  0.2251
other logic                           1.8900           1.9629
outside the macros                    11.5798          15.0012
macros                                9.0068           9.0061
sign-off's ``power_mw``               33.7866          37.2073
====================================  ===============  ===============

Sign-off's total adds 1.2 mW for each of the 11 macros to the table. Of the
3.42 mW that layout-12 adds outside the macros, the clock cells take 3.41 mW.
Flops, latches, hold cells and the other logic together change by 0.01 mW.

To see where in the tree the clock power went, the script sorts the buffers
and dummies by their place: behind a gate, or ahead of every gate, and there
either with a gate somewhere below them or with only free registers, latches
and dummies below.

====================================  ===============  ===============
place on the tree, count and mW       layout-10        layout-12
====================================  ===============  ===============
ahead of the gates, feeding gates     125  0.9955      427  4.5919
ahead of the gates, free branch       280  2.5395      432  2.5209
behind a gate                         1,816  1.1014    46  0.1522
the gates themselves                  135  0.0547      1,423  0.8391
total                                 4.6911           8.1040
====================================  ===============  ===============

This bears out what we expected. On layout-10, 1,816 of the 2,221 buffers
and dummies sat behind a gate and took 1.10 mW, about 0.6 uW each, because
they stop whenever their gate is off. On layout-12 the gates sit at the
registers, so the tree that reaches them, 427 buffers with the 213 balance
buffers among them, runs every cycle and takes 4.59 mW, about 10.8 uW each.
The 1,423 gates, whose clock inputs also run every cycle, add 0.78 mW. The
free branch costs the same on both layouts. Against the 0.95 mW saved behind
the gates, the increase is 3.60 mW ahead of them and 0.78 mW in the gates.

Hold cells
----------

As in run tree-1, a hold cell is an instance of a stage's output database
that its input database lacks, classed on the final layout at FF with the SI
pins timed. All of layout-12's 7,260 are named ``hold*`` and are still in
``6_final.odb``. The tree stage's functional cells (4,912) match its log.
The shift stage's 977 and the global-route stage's 1,371 do not match the
``RSZ-0032`` lines of their logs, which read 447 and 1. The databases are
what we counted, and we did not look further into the logs' figures.

=================================  =======  =======  =======  =======  =======  =======  =======  =======
class                              tree func         tree shift        global route      total
---------------------------------  ----------------  ----------------  ----------------  ----------------
layout                             10       12       10       12       10       12       10       12
=================================  =======  =======  =======  =======  =======  =======  =======  =======
coherent port inputs               2,046    1,584    36       173      189      26       2,271    1,783
stream inputs                      1,856    1,502    11       101      22       140      1,889    1,743
register port inputs               130      0        0        173      20       0        150      173
register to register               1,228    1,121    26       22       437      150      1,691    1,293
macro pins                         1,619    616      6        3        359      415      1,984    1,034
SI pins                            50       89       469      501      421      640      940      1,230
other                              1        0        0        0        1        0        2        0
no hold path in ``func``           0        0        3        4        0        0        3        4
total                              6,930    4,912    551      977      1,449    1,371    8,930    7,260
=================================  =======  =======  =======  =======  =======  =======  =======  =======

The routed-layout ECO added none on either layout. The macro pins take half
as many cells, as the banks now arrive ahead of their capture registers, and
the port inputs 634 fewer. The shift stage's 173 cells on the register port
inputs are on paths into the register file. These are the 173 cells that
the divided clock's step of ``flow/clock_drivers.tcl`` was written against,
after this layout was made. Sign-off puts the ``clk_cfg`` registers 117 ps
after the ``clk_core`` registers at SS on layout-12 (405.6 against 288.3 ps).

Hold before the tree stage's repair, on ``4_2_cts_setup.odb`` at FF with
placement parasitics and ``func.sdc``, and the cells on each worst hold path
of the final layout:

==============================  =========================  =========================  ===============  ===============
class                           before repair, layout-10   before repair, layout-12   cells per path   cells per path
                                (under 12, under 0,        (under 12, under 0,        layout-10        layout-12
                                worst ps)                  worst ps)
==============================  =========================  =========================  ===============  ===============
coherent port inputs            572, 567, -48.84           565, 553, -42.53           3.96             3.15
stream inputs                   442, 441, -47.44           442, 438, -36.52           4.27             3.94
register port inputs            60, 57, -13.09             0                          2.46             2.93
register to register            753, 350, -51.88           272, 197, -69.85           1.92             3.53
macro pins                      580, 309, -85.61           370, 108, -28.68           3.28             2.16
SI pins                         13, 10, -50.10             16, 16, -98.94             1.21             1.19
other                           1, 0, +8.64                0                          1.27             1.15
all                             2,421                      1,665
==============================  =========================  =========================  ===============  ===============

The worst hold slack left on layout-12's final layout is 5.72 ps at the SI
pins and 7.88 ps from register to register.

Slew inside the tree
--------------------

Worst slew at the input pins of the tree's own cells, and at the register
and macro clock pins:

==============================  =============  =============  ================================================
pins (layout-10 / layout-12)    SS             TT             worst pin on layout-12
==============================  =============  =============  ================================================
tree buffer inputs              145.6 / 145.8  141.2 / 137.2  ``clkbuf_leaf_52_clk_core/A``
clock gate inputs               42.5 / 106.8   37.6 / 96.3    ``u_line_buffer.u_bank4.u_clock_gate.u_icg/CLK``
dummy load inputs               65.4 / 83.9    47.1 / 61.3    ``clkload7/A``
register and macro clock pins   51.9 / 74.4    45.5 / 55.3    ``u_register_file.table_index[0]$_DFF_P_/CLK``
==============================  =============  =============  ================================================

The register clock pins read sign-off's 55.3 ps at TT. The worst gate input
is a bank gate, whose gate the bank step moved onto a tree net; we did not
trace which net or how far.

Not measured
------------

* Hold before the shift-stage and global-route repairs, as in run tree-1.
* Why the shift and global-route logs count fewer hold buffers than their
  databases differ by.
* The clock-pin share of the flops' power, and the tree on a layout of the
  flow after 6682609 (divider gate moved, balance buffers ``BUFx4f``), which
  no routed run has yet.
* Corner-specific extraction. Sign-off's three SPEF files are again one
  extraction, so TT and FF differ from SS in their libraries alone.
