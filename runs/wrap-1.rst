wrap-1: synthesis of the pickers' wrap search
=============================================

Commit 69507f2 gave each round-robin picker a second ``priority_encoder`` that
searches from core 0 and serves the wrap, so that the start keeps the last pick
until the next one. We synthesized three RTL versions with the flow's script
(``make synth THREADS=2`` for the checkout, and the same ``yosys -c
flow/synth.tcl`` with ``RTL_FILES`` pointing at a copy for the others) and
counted cells with ``make check-cells`` (``checks/cell_count.tcl``).

==========================================  ============  ==============
RTL                                         cells         chip area (um2,
                                                          with the macros)
==========================================  ============  ==============
2bb10e4                                     50,873        14,868.18
69507f2 without the wrap search             50,691        14,838.99
69507f2                                     51,579        14,917.65
==========================================  ============  ==============

The second row is 69507f2 with ``line_tracker.sv`` and ``response_parser.sv``
taken from 2bb10e4, whose pickers differ only in the wrap. The two wrap
searches and their selects therefore cost 888 cells and 78.66 um2 after
synthesis. The other three repairs of 69507f2 came out 182 cells smaller than
2bb10e4, most likely ABC's delay mapping moving cells about, as in run
slots-1, rather than a saving of their own. The count of 2bb10e4 is the one of run slots-1, so the script
still gives the same netlist for the same RTL.

Not run: floorplan and placement, so no cell area at the floorplan and no
timing of the new select on the pick paths.
