Mailbox engine integration notes
================================

The mailbox engine is delivered as one flat hard block in ASAP7. This note
gives what chip integration needs beyond the interface specification: the
views, the outline and pins, the clocks, the supplies and the test mode. Every
figure names the run that gave it. The block's sign-off status is in the
README.

Views
-----

``make handoff`` collects the views from the final database into
``build/mailbox_engine/handoff``, and ``make handoff-check`` reads each of
them back with the tool that uses it (``tests/handoff_check.sh``).

=================================  ==================================================
file                               contents
=================================  ==================================================
``mailbox_engine.gds``             layout, streamed with the platform's layer map;
                                   the SRAM cells are empty, as the release ships no
                                   layout for them
``mailbox_engine.lef``             abstract with pins, obstructions and the M9
                                   supply straps as ``VDD`` and ``VSS``
``mailbox_engine_SS.lib``          timing view at SS, from the routed design
``mailbox_engine_TT.lib``          timing view at TT
``mailbox_engine_FF.lib``          timing view at FF
``mailbox_engine.v``               netlist, and ``mailbox_engine_pg.v`` with supplies
``mailbox_engine.spef``            extracted parasitics
``mailbox_engine_func_SS.sdc``     constraints of each mode (``func``, ``shift``) as
and the other five                 read at each corner, with the port delays resolved
                                   against their reference register
=================================  ==================================================

Each timing view comes from a session that loads its corner alone. With
several corners loaded, a fast view takes the slow corner's clock-to-output
and hides hold misses at the top. The timing views are written from a
run-time copy of ``func.sdc`` without its ``set_driving_cell``, so their
arcs start at ideal input edges, because ``write_timing_model`` would count
the driver into every arc (about 25 ps). The SDC files are written from
``func.sdc`` and ``shift.sdc`` as they are and keep the driver. Every input,
``clk_core`` included, is driven by a ``BUFx4_ASAP7_75t_R`` as in sign-off,
and every port carries 4 fF, so the netlist timed with a delivered SDC gives
sign-off's figures. At the top the SDC's driver belongs in front of the
view's data pins, and ``clk_core`` is driven by the top's own tree.

Four properties of the timing views matter at the top:

* The arcs of the register port (``cfg_*``) count from ``clk_core``, because
  the tool relates every arc to a clock port and ``clk_cfg`` starts inside
  the block. A register-port path is therefore a two-cycle path of
  ``clk_core`` (``set_multicycle_path 2 -setup`` and ``1 -hold``), launched
  and captured on the edges that ``clk_cfg_en`` marks.
* The block's clock insertion is in every arc and, without derates, in the
  views' ``min_clock_tree_path`` and ``max_clock_tree_path`` (292 to 459 ps
  at SS). The top's clock must be propagated, because OpenSTA takes that
  insertion back out of every arc of an ideal clock.
* ``VDD`` and ``VSS`` appear as plain pins without arcs.
* The arcs carry the block's derates (5% early and late, 10% on the SRAMs),
  so the top must not derate the block's instance again.
  ``write_timing_model`` leaves ``set_timing_derate`` out, so
  ``flow/views.tcl`` writes the model without the derates, measures how far
  they move each port's timing on the block, and ``flow/view_derates.tcl``
  adds that to the port's arcs. An input's setup and hold constraints each
  take their own shift. A clock-to-output table serves setup and hold alike,
  so the SS and TT views give the latest derated arrival and the FF view the
  earliest, each exact at the SDC's 4 fF. Setup through an output in the FF
  view and hold through an output in the SS or TT view are therefore
  optimistic, and should be taken from the other view.

Read-back
~~~~~~~~~

==================================  ==========  ===============================================
view                                tool        checked
==================================  ==========  ===============================================
GDS                                 KLayout     one top cell ``mailbox_engine``, its extent
                                                equal to the abstract's size, no empty cell
                                                other than the SRAMs
LEF                                 OpenROAD    class BLOCK, the netlist's ports with their
                                                directions, ``VDD`` and ``VSS``, obstructions,
                                                every pin on its edge on M4 to M7; placed as a
                                                macro in a floorplanned one-instance top
Liberty, three corners              OpenROAD    the netlist's ports with their directions, in
                                                the same top; the SS view timed against the
                                                port budgets, the FF view's hold against the
                                                netlist's; every input's hold at FF met in the
                                                FF view with the SDC's drivers
netlist, SPEF, SDC of both modes    OpenSTA     read and linked without a message, every
at every corner                                 loaded net annotated, ``check_setup`` clean,
                                                every SDC command known, every input with a
                                                driver; every input's hold met at FF in both
                                                modes
netlist with supplies               OpenSTA     the same instances, ports ``VDD`` and ``VSS``
==================================  ==========  ===============================================

The port budgets are compared in the one-instance top, where ``clk_core`` is
propagated from the block's pin. For each port that a functional
``[[timing.port]]`` entry of the sign-off configuration covers, D is the
SDC's ``-max`` delay, which must be at least the budget, and L is the clock
arrival at SS at the SDC's reference register for the port's clock (late
for inputs, early for outputs). With T the period of the port's clock and U
its setup uncertainty, an input passes when L + D + setup <= T - U, and an
output when its clock-to-output at the budgeted 4 fF is at most T + L - D -
U. A port must have an arc in the view exactly when it has a timed path in
the netlist. The view's slack at a port may not exceed the netlist's slack
at that port by more than 0.5 ps, so that the view never promises more than
the layout gives. The FF view is held to the netlist's hold slack by the
same rule, with an input arriving at L + Dmin and an output held until
L - Dmin, where L is the early arrival at FF, as in the netlist's own hold
paths, and Dmin the SDC's ``-min`` delay. For this comparison the netlist
is timed with the delivered SDC less its ``set_driving_cell`` lines, the
frame in which the view is written, and L comes from that session. With the
driver, the view's scalar arcs cannot follow the slew at the first cell,
and the SS view read up to 10.5 ps more optimistic than the netlist at the
inputs (``rx_tdata[146]``) in a trial of the check with drivers at the top.
The FF view is then timed once more with the SDC's drivers and loads in
front of its data pins, and every input must meet hold there.

The views below come from the final layout of run layout-17, the database
of release 1.2, with the SDC files that carry the driver (``make
handoff-check THREADS=4`` in the run's clone at 07086a8, whose flow and
views are those of b69aedd, 03:19 to 03:32). Every view reads back without
a tool message, no port of the SS view misses its budget, and the check
passes. The worst port of each group, with the netlist timed without
drivers as above:

================  ==========================  =========  ============
ports, SS setup   worst port                  view (ps)  netlist (ps)
================  ==========================  =========  ============
coherent inputs   ``coh_rsp_data[91]``        74.0       74.0
coherent outputs  ``coh_snprsp_data[486]``    43.5       84.0
stream inputs     ``rx_tdata[169]``           291.3      291.3
stream outputs    ``tx_tkeep[5]``             166.5      207.0
``rx_tready``     ``rx_tready``               333.0      373.5
``tx_tready``     ``tx_tready``               80.5       80.5
register inputs   ``cfg_rready``              892.2      934.5
register outputs  ``cfg_rdata[29]``           1,004.7    1,071.1
``clk_cfg_en``    ``clk_cfg_en``              372.2      372.2
scan inputs       ``scan_in[6]``              304.5      304.5
scan outputs      ``scan_out[5]``             287.7      328.2
================  ==========================  =========  ============

================  ==========================  =========  ============
ports, FF hold    worst port                  view (ps)  netlist (ps)
================  ==========================  =========  ============
coherent inputs   ``coh_rsp_tag[2]``          7.5        7.5
coherent outputs  ``coh_rsp_credit``          47.0       47.0
stream inputs     ``rx_tdata[339]``           1.8        1.8
stream outputs    ``tx_tdata[229]``           58.7       58.7
``rx_tready``     ``rx_tready``               80.5       80.5
``tx_tready``     ``tx_tready``               17.2       17.2
register inputs   ``cfg_awvalid``             62.2       86.3
register outputs  ``cfg_arready``             34.1       34.1
``clk_cfg_en``    ``clk_cfg_en``              53.2       53.2
scan inputs       ``scan_in[12]``             2.2        2.2
scan outputs      ``scan_out[8]``             51.4       51.4
================  ==========================  =========  ============

On layout-17 every ``clk_core`` output reads about 40.5 ps less in the SS
view than in the netlist, and the
register port's 66.4 ps less. The netlist's SDC times
an output against the reference register's late clock arrival, with no
reconvergence credit to take back, while the check, like a top whose
capturing register hangs on its own tree, takes that register's early
arrival. In release 1.0 (run layout-10) the difference was 63 ps (55 ps on
the register port), and on layout-7's views ``coh_snprsp_data[137]``
missed its budget by 0.7 ps that way (+57.3 ps in the netlist). The setup
ECO times every output with that spread taken off and gives the
single-load cells of a path under 5 ps their faster twins
(``flow/eco_setup.tcl``); on layout-17 the worst output had 39.76 ps at
the top (``coh_snprsp_data[486]``) and it swapped nothing for outputs.

Input drivers and hold
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's SDC files had no ``set_driving_cell``, so their input edges
were ideal. On its netlist ``scan_in[5]`` then missed hold at FF by 0.67 ps
in ``func`` and 3.80 ps in ``shift`` (``scan_in[7]`` by 1.36 ps in
``shift``), where sign-off, with the BUFx4 driver, passed. The delivered
SDC now carries that driver (run handoff-2). On release 1.2 every input
meets hold at FF in both modes with the SDC's drivers. The worst input of
each group at FF (run layout-17):

=================  =========================  =========================  =========================
inputs             netlist, ``func`` (ps)     netlist, ``shift`` (ps)    FF view with drivers (ps)
=================  =========================  =========================  =========================
coherent port      ``coh_rsp_tag[2]`` 13.06   ``coh_rsp_tag[2]`` 8.51    ``coh_rsp_tag[2]`` 15.03
receive stream     ``rx_tdata[339]`` 8.10     ``rx_tdata[339]`` 3.56     ``rx_tdata[339]`` 9.79
``tx_tready``      --                         --                         24.71
register port      ``cfg_awvalid`` 93.38      ``cfg_awvalid`` 6.25       ``cfg_awvalid`` 69.93
``clk_cfg_en``     59.28                      54.73                      61.13
scan               ``scan_in[12]`` 7.41       ``scan_in[12]`` 2.87       ``scan_in[12]`` 9.42
resets             no hold check              ``rst_core_n`` 8.86        no hold check
=================  =========================  =========================  =========================

With ideal input edges, as the netlist is timed for the view comparison
above, the worst input in ``func`` at FF is ``rx_tdata[339]`` at +1.8 ps,
and no input misses; the check does not time ``shift`` with ideal edges.
The worst
hold of the whole netlist with the delivered SDC is sign-off's, +1.32 ps
in both modes at FF, and its worst setup at SS is sign-off's +8.38 ps.

The register port's inputs read 18.0 ps less in the FF view than in the
netlist, which takes reconvergence credit between the ``clk_cfg``
reference register and the capturing register. Both hang on the divider
gate, and the integrator's register does not. With the SDC's driver in
front of the view's pins, ``cfg_wdata[26]`` still meets hold by 55.01 ps,
so the register inputs need no ``-min`` delay at the top unless their
driver and wire are more than about 50 ps faster than a BUFx4 into 4 fF.
In ``shift`` the register inputs keep 6.76 ps and the receive stream
6.04 ps on the netlist, the thinnest inputs of the block; a driver faster
than the SDC's must be made up with ``-min`` delay there. In release 1.0
the thinnest were ``cfg_wdata[1]`` at +0.51 ps in the FF view with the
driver and ``scan_in[5]`` at +1.41 ps in ``shift``.

We ran ``make handoff handoff-check`` with ``FLOW_OUT`` on a copy of the
final files of run layout-3. Every view reads back without a tool message,
and the SS view agrees with the netlist within 0.001 ps at every
``clk_core`` input, but the check fails, because the layout itself misses
the budget at 18 coherent inputs (below). The worst port of each group for
setup at SS:

================  ========================  =========  ============
ports             worst port                view (ps)  netlist (ps)
================  ========================  =========  ============
coherent inputs   ``coh_rsp_data[487]``     -8.8       -8.8
coherent outputs  ``coh_snprsp_data[281]``  50.7       109.2
stream inputs     ``rx_tdata[136]``         255.6      255.6
stream outputs    ``tx_tdest[2]``           180.8      239.4
``tx_tready``     ``tx_tready``             148.5      148.5
register inputs   ``cfg_bready``            1,166.0    1,190.3
register outputs  ``cfg_wready``            1,024.9    1,074.9
``clk_cfg_en``    ``clk_cfg_en``            211.1      211.1
scan inputs       ``scan_in[2]``            352.1      352.1
scan outputs      ``scan_out[7]``           371.3      429.9
================  ========================  =========  ============

Every output is 58.5 ps more pessimistic in the view than in the netlist
(50.0 ps on the register port). The check counts an output from the
reference register's early clock arrival, and OpenSTA times the netlist's
output against that register's late arrival, which is 58.5 ps later at SS
(404.1 against 345.5 ps). The register inputs are 24.3 ps pessimistic,
because the view leaves out the clock reconvergence credit that the netlist
takes between the ``clk_cfg`` reference register and the capturing register.
Both hang on the divider gate, and the integrator's register does not.

For hold at FF the view agrees with the netlist within 0.001 ps at every
port but the register inputs, which are 15.2 ps pessimistic for the same
reason. There the view shows 43 hold misses, the worst 9.7 ps at
``cfg_wdata[30]`` where the netlist has +5.5 ps, so the register port's
inputs want at least 10 ps of ``-min`` delay at the top.

================  ========================  =========  ============
ports             worst port for hold       view (ps)  netlist (ps)
================  ========================  =========  ============
coherent inputs   ``coh_rsp_opcode[1]``     34.8       34.8
coherent outputs  ``coh_snprsp_data[383]``  52.7       52.7
stream inputs     ``rx_tdata[250]``         27.4       27.4
stream outputs    ``tx_tdata[380]``         50.7       50.7
``tx_tready``     ``tx_tready``             39.0       39.0
register inputs   ``cfg_wdata[30]``         -9.7       5.5
register outputs  ``cfg_rdata[0]``          64.0       64.0
``clk_cfg_en``    ``clk_cfg_en``            150.0      150.0
scan inputs       ``scan_in[12]``           19.6       19.6
scan outputs      ``scan_out[6]``           20.4       20.4
================  ========================  =========  ============

The 18 coherent inputs miss their budget in the SS view, by up to 8.8 ps
at ``coh_rsp_data[487]``, and the netlist misses by as much. This is the
coherent-port miss in the README's status, here without the port driver.
Before the views carried the derates, the SS view gave +24.9 ps at that port
and was up to 33.8 ps more optimistic than the netlist at every ``clk_core``
input (``coh_rsp_data[461]``), and the FF view was up to 19.9 ps optimistic
for hold at the inputs and 47.8 ps at the outputs (the same check run on
those views). A model written in one session with and without
``set_timing_derate`` came out identical, and at ``coh_rsp_data[487]`` the
derates move the netlist's setup slack by exactly the 33.7 ps that the view
lacked: 18.8 ps on the capture clock and 15.0 ps on the path from the pin.

In shift mode ``check_setup`` found 19,118 unconstrained endpoints
at every corner while the check read the kit's sequential libraries as they
are. Of the clock gate's arcs from ``CLK`` to ``GCLK``, only the one without
a condition passes a rising edge, and beside it are two falling arcs under
conditions. With ``scan_en`` holding ``SE`` at 1 the condition
``ENA + !ENA * SE`` is true, and OpenSTA then turns off the arc without a
condition (``report_edges`` gives "Disabled by constant"), so no rising edge
passes any of the 135 gates. The check now reads each sequential library from
a copy in its work folder in which that one condition line is removed from
every clock gate, which is how sign-off reads them. The script
(``tests/handoff/clock_gate_liberty.tcl``) stops unless it makes exactly one
edit in each of the ten clock gates of a library, and the check fails if a
copy differs from the kit's file in any other line. An integrator who times
the shift SDC in OpenSTA must read the clock gates the same way, or every
register behind a gate is left without a clock. With the copies
``check_setup`` is clean in shift mode at SS, TT and FF, and the functional
port tables are identical to those read with the kit's files. Shift hold at
FF now shows the scan-chain misses that sign-off reports for layout-3
(-7.3 ps), here worst -5.25 ps at the ``SI`` pin of
``u_response_parser.g_queue_slot[1].index[3]``. At TT we get +1.72 ps where
sign-off gives -0.5 ps, and we have not traced the difference. Two changes
to the hand-off shift SDC were tried first and neither was kept. A generated
clock on each gate output starts with no insertion, because the arc up to it
is off, and gives a hold miss of -247.9 ps at SS that the layout does not
have. Holding the flops' ``SE`` pins at 1 instead of ``scan_en`` leaves the
gates free, but then ``scan_en`` is timed into every gate from its 4,000 ps
input delay, which sign-off does not do (worst setup 3,266.8 ps at SS
against 5,502.6 ps). The functional mode is clean at every corner.

Outline and pins
----------------

The die is 204.606 x 145.800 um (29,832 um2, 1.4033 to 1) and is the block's
outline. Its core lies 2.16 um inside each edge (floorplan of run slots-1,
the netlist with the older-first response slots, and of every later run;
sign-off's figures for run layout-17, release 1.2). The floorplan, pins and
macro places are release 1.0's, and the outline stays fixed for later RTL.
Pins are on M4 to M7 and the block uses no layer above M7 for signals, so M8
and M9 carry only the supply straps.

==========  ===============================================================
edge        pins
==========  ===============================================================
north       coherent port: the two 512-bit data buses over the bank that holds
            each 64-bit slice, control in the middle 40%
south       receive and transmit streams: data and byte enables by slice,
            control in the middle 40%
west        AXI4-Lite register port, ``clk_core``, ``clk_cfg_en``, resets,
            ``scan_en``, and each chain's ``scan_in`` and ``scan_out``
east        none
==========  ===============================================================

Clocks
------

``clk_core`` enters on the west edge. ``clk_cfg`` is made inside the block by a
clock gate on ``clk_core`` that ``clk_cfg_en`` enables, so the block has one
clock input. The port budgets count from the mean clock arrival at the port
registers, and the integrator balances the agent's and the transport's clocks
to that point. The insertion delay to that mean is in the table below, from
``flow/clock_report.tcl`` on the final layout of run layout-17, release 1.2
(extracted parasitics, one corner a session, ``make clock-reports``), with
release 1.1's (run layout-15) beside it.

=======================  ======  ===========  ================  ===========  ================
``clk_core`` registers   corner  release 1.2  spread about the  release 1.1  spread about the
                                 mean (ps)    mean (ps)         mean (ps)    mean (ps)
=======================  ======  ===========  ================  ===========  ================
port registers           SS      312.4        -30.2 to +30.8    314.4        -28.8 to +34.9
port registers           FF      184.1        -24.5 to +24.1    185.8        -21.0 to +26.4
banks (11 macros)        SS      282.0        -13.7 to +63.7    278.5        -47.9 to +47.2
banks (11 macros)        FF      162.5        -8.0 to +33.1     158.3        -30.5 to +23.7
=======================  ======  ===========  ================  ===========  ================

At SS the spread is a little wider than the 30 ps that the plan budgets at
the port registers. Sign-off's port-skew check, which counts from the mean
arrival of 310.4 ps at SS, gives 32.8 ps at worst at SS and 25.4 ps at FF,
and passes against its 58.8 ps (5% of the period; release 1.1: 37.9 ps at
SS). The banks sit 30.4 ps before the port registers' mean at SS, since the
SRAM view asks 50 ps of hold on every input, and the latest bank is 33.3 ps
after it.

``clk_cfg``'s 98 port registers, which the register port's budgets count
from, sit at a mean of 396.1 ps at SS (-40.1 to +72.3 ps) and 228.1 ps at
FF. Sign-off's figure for ``clk_cfg``, 429.4 ps at SS, is the mean of all
299 of its registers, including those behind the register file's gates.

Supplies
--------

VDD and VSS are the block's M9 straps, which the chip grid must strap over and
feed. The static drop inside the block is held within 3% of the supply from
those pins, and the drop in the chip grid above them comes on top.

Test
----

In shift mode ``scan_en`` is high and ``clk_core`` runs at 10 ns. There are 16
chains from ``scan_in[k]`` to ``scan_out[k]``. The scan flop has only an
inverting output, so a chain inverts when it has an odd number of flops.
``tests/scan_shift.sh`` traces each chain and prints its length and parity.
In functional mode ``scan_en`` must be held low.

Spare cells
-----------

Release 1.2 has spare cells in its base layers for fixes in metal alone;
releases 1.0 and 1.1 have none. On release 1.2's final layout (run
layout-17) there are 966 spare cells in 58 clusters, 1.50% of the placed
cells, and no placed cell is farther than 18.2 um from every spare of some
cluster (``make check-spares``). The mix and the reasons for it are in the
plan, section Spare cells.

=========  ==================  ======================  =====================
kind       cell                per cluster             clusters
=========  ==================  ======================  =====================
inv        ``INVx2``           2 (3 with the extra)    59
buf        ``BUFx4``           1                       58
nand2      ``NAND2x1``         2 (3)                   59
nor2       ``NOR2x1``          2 (3)                   59
aoi22      ``AOI22x1``         1 (2)                   59
oai22      ``OAI22x1``         1                       58
xnor2      ``XNOR2x1``         1 (2)                   59
nand3      ``NAND3x1``         1                       58
dff        ``DFFHQNx1``        1 (2)                   59
loop       ``INVx1``           one for each flop       59
tielo      ``TIELOx1``         1                       58
=========  ==================  ======================  =====================

All cells are the RVT flavour. Cluster ``spare_cNN`` holds instances named
``spare_cNN_KIND_I``. Its tie cell ``spare_cNN_tielo`` drives the net
``spare_cNN_tie_lo``, which holds every spare input of the cluster low, and
every spare output is open. A spare flop's QN drives its own inverter
``spare_cNN_loop_I``, which drives its D, so that the flop holds its state
on a timed path that never switches. Each spare flop shares the clock net
of its nearest register, so it runs on that register's branch of
``clk_core`` (22 of the 80 on free-running leaves and 58 behind a clock
gate in run layout-17). The flops are on no scan chain, and a change that
uses one leaves it off the chains. Every spare cell
and spare net carries ``dont_touch``.

The 22 clusters with the extra mix stand where the line tracker, the
response parser and correlator, the register file and the coherent port's
credit counters have their registers. The clusters are on a grid of
24 um squares over the core, with seven more where cells were out of reach,
along the die's edges and in the bank row's pin channels (the layout picture
shows them).

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change is written as a change list in ``tests/cases``, one edit a line:

==============================  ===========================================
line                            edit
==============================  ===========================================
``create_net NET``              a new net
``connect SPARE/PIN NET``       a spare's input leaves its tie net (or a
                                spare flop's D leaves its loop), or a
                                spare's open output drives NET
``move_load INSTANCE/PIN NET``  an existing cell's input moves to NET
==============================  ===========================================

Names are written as the database writes them, escapes included.
The stage's guard has been run on a placed database with spares (``make
eco-metal-guard-test``, also in CI). Its routing does not yet complete on
release 1.2's final layout: a function-keeping rehearsal of two spare
inverters stopped on DRT-1231, on pins that the change does not touch (run
eco-metal-2), so a metal-only change cannot be delivered on this base
until that is mended.
``make eco-metal ECO_CHANGES=tests/cases/NAME.eco ECO_BASE=FOLDER`` applies
the list to ``FOLDER/6_final.odb`` and writes the ECO's own folder
(``build/eco-NAME``) with its databases, netlist, parasitics and GDS. The
stage refuses a list that would add, remove, move, resize or flip a cell,
and it compares every cell, fill and tap of its result with the base. Only
the touched nets lose their wires and are routed again. Sign-off runs on
``signoff/mailbox_engine_eco.toml`` (``make eco-signoff``), which is the
block's own configuration with a frozen table on the base's
``6_final.odb``: base layers, ports, pins, pin order, outline, the clock
tree and the M8 and M9 grid must stay as they are, and equivalence is
proved against the synthesized netlist in the ECO's folder. The stage copies
the base's there, which suits a change that keeps the function; a fix of
the function needs the netlist of its own RTL in its place. A fix that needs a cell
that no nearby cluster offers, or a stronger one, is not metal-only and
goes through the full flow.
