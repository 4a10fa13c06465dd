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
and hides hold misses at the top. The views and the SDC files are written
from a run-time copy of ``func.sdc`` or ``shift.sdc`` without its
``set_driving_cell``, and the timing views with ideal input edges, so that
the integrator's own drivers are timed at the top and not counted twice.

Three properties of the timing views matter at the top:

* The arcs of the register port (``cfg_*``) count from ``clk_core``, because
  the tool relates every arc to a clock port and ``clk_cfg`` starts inside
  the block. A register-port path is therefore a two-cycle path of
  ``clk_core`` (``set_multicycle_path 2 -setup`` and ``1 -hold``), launched
  and captured on the edges that ``clk_cfg_en`` marks.
* The block's clock insertion is in every arc and in the views'
  ``min_clock_tree_path`` and ``max_clock_tree_path`` (292 to 459 ps at SS).
  The top's clock must be propagated, because OpenSTA takes that insertion
  back out of every arc of an ideal clock.
* ``VDD`` and ``VSS`` appear as plain pins without arcs.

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
                                                port budgets
netlist, SPEF, SDC of both modes    OpenSTA     read and linked without a message, every
at every corner                                 loaded net annotated, ``check_setup`` clean,
                                                every SDC command known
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
the layout gives.

We ran ``make handoff handoff-check`` with ``FLOW_OUT`` on a copy of the
final files of run layout-3. Every view reads back without a tool message,
and every budgeted port meets its budget in the SS view, but the check fails
for two reasons. The worst port of each group at SS:

================  ========================  =========  ============
ports             worst port                view (ps)  netlist (ps)
================  ========================  =========  ============
coherent inputs   ``coh_rsp_data[487]``     24.9       -8.8
coherent outputs  ``coh_snprsp_data[281]``  74.9       109.2
stream inputs     ``rx_tdata[136]``         286.9      255.6
stream outputs    ``tx_tdest[2]``           209.5      239.4
``tx_tready``     ``tx_tready``             168.3      148.5
register inputs   ``cfg_bready``            1,188.3    1,190.3
register outputs  ``cfg_wready``            1,046.9    1,074.9
``clk_cfg_en``    ``clk_cfg_en``            219.1      211.1
scan inputs       ``scan_in[2]``            382.0      352.1
scan outputs      ``scan_out[7]``           393.2      429.9
================  ========================  =========  ============

First, the SS view is more optimistic than the netlist at every ``clk_core``
input, by up to 33.8 ps (``coh_rsp_data[461]``). At ``coh_rsp_data[487]`` it
gives +24.9 ps where the netlist misses by 8.8 ps, which is the coherent-port
miss in the README's status, here without the port driver. The gap matches
the 5% early and late derates on the capture register's clock insertion
(356 ps there), which the view's setup arcs do not carry apart. We have not
traced it inside the tool. Until it is mended, the integrator should take the
SS view's input setup as up to 34 ps optimistic. Outputs come out 29 to 42 ps
pessimistic, which matches the clock reconvergence credit that the netlist
takes between the launching register and the reference register.

Second, in shift mode ``check_setup`` finds 19,118 unconstrained endpoints
at every corner, because OpenSTA passes no clock edge through the kit's
clock gate with ``scan_en`` held at 1 (see the README's known weaknesses).
The functional mode is clean at every corner.

Outline and pins
----------------

The die is 204.174 x 145.800 um (29,769 um2, 1.4004 to 1) and is the block's
outline. Its core lies 2.16 um inside each edge (floorplan of run layout-4).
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
``flow/clock_report.tcl`` on the final layout of run layout-3 (extracted
parasitics, one corner a session).

=======================  ======  ==========  ===========================
``clk_core`` registers   corner  mean (ps)   spread about the mean (ps)
=======================  ======  ==========  ===========================
port registers (2,121)   SS      421.3       -18.4 to +22.5
port registers (2,121)   FF      251.2       -16.1 to +23.2
banks (11 macros)        SS      411.6       -18.5 to +10.8
banks (11 macros)        FF      243.1       -10.5 to +4.9
=======================  ======  ==========  ===========================

The spread stays within the 30 ps that the plan budgets at the port
registers, and sign-off's port-skew check (5% of the period, 58.8 ps) passes
(run layout-3).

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
