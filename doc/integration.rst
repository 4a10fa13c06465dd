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
``build/mailbox_engine/handoff``.

=============================  ==================================================
file                           contents
=============================  ==================================================
``mailbox_engine.gds``         layout, streamed with the platform's layer map;
                               the SRAM cells are empty, as the release ships no
                               layout for them
``mailbox_engine.lef``         abstract with pins and routing obstructions
``mailbox_engine_SS.lib``      timing view at SS, from the routed design
``mailbox_engine_TT.lib``      timing view at TT
``mailbox_engine_FF.lib``      timing view at FF
``mailbox_engine.v``           netlist, and ``mailbox_engine_pg.v`` with supplies
``mailbox_engine.spef``        extracted parasitics
``mailbox_engine_*.sdc``       the functional constraints as read at each corner,
                               with the port delays resolved
=============================  ==================================================

Each timing view comes from a session that loads its corner alone. With
several corners loaded, a fast view takes the slow corner's clock-to-output
and hides hold misses at the top. The views are written with ideal input edges,
so the integrator's own drivers are timed at the top rather than counted twice:
they are written from a run-time copy of ``func.sdc`` without its
``set_driving_cell``, and the hand-off folder also carries the block's own
``func.sdc`` and ``shift.sdc``.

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
