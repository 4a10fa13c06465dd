Runs
====

One line for each run that decided something. ``runs/signoff.csv`` is
written by ``signoff run --record`` (last: run layout-17), and sign-off's record
check compares later runs with it. Stage is the last stage the
run reached. Slack is at the slow corner (SS, 0.63 V, 100 C) in the ``func``
mode with 5% derates and 35 ps setup uncertainty, on placement parasitics and
ideal clocks until a clock tree exists. Hold is at the same corner before the
clock tree. A dash means the stage that gives the figure was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record (run name)
   * - model-1
     - db6dd49
     - protocol models
     - --
     - --
     - --
     - --
     - --
     - --
     - model-1
   * - synth-trial
     - (RTL of 16:50)
     - synthesis only
     - --
     - --
     - --
     - --
     - --
     - --
     - synth-trial
   * - bench-1
     - 8344dbf
     - RTL bench, 10 runs
     - --
     - --
     - --
     - --
     - --
     - --
     - bench-1
   * - place-1
     - 011cac2 (RTL of 18:46)
     - detailed placement
     - -871
     - -1,071
     - +39
     - --
     - --
     - 7,130 (synthesis)
     - place-1
   * - place-2
     - f44a6ae
     - detailed placement with setup repair
     - -9.8
     - -0.019
     - +38
     - --
     - --
     - 7,876 (synthesis)
     - place-2
   * - tracker-size
     - d70f33f
     - synthesis and bench at 35 and 36 entries
     - --
     - --
     - --
     - --
     - --
     - --
     - tracker-size
   * - cts-trials
     - 53e01eb to 2363145
     - clock tree and hold repair, one global route
     - -11.6 after the tree
     - -0.046
     - +12 at FF after repair
     - 0
     - --
     - --
     - cts-trials
   * - layout-1
     - 53e01eb RTL, 6ff0036 flow
     - detailed routing (not yet converged)
     - +5.07 at global route
     - 0.0
     - +9.1 at FF after the tree
     - 0
     - 5 router markers after 5 iterations
     - --
     - layout-1
   * - layout-2
     - 53e01eb RTL, 67b1e07 to 36ccade flow
     - GDS and whole sign-off without an ECO (hold ECO stopped with DRT-1231)
     - -26.8 in sign-off; +1.38 after the setup ECO (flow's timer)
     - -1.282
     - -6.1 func at FF, -111 shift at SS (sign-off)
     - 0
     - 0 router markers; 2 DRC rules (235 markers)
     - 9,932
     - layout-2
   * - layout-3
     - 53e01eb RTL, 8d567e7 flow
     - GDS and whole sign-off from a clean checkout (make signoff)
     - -35.6 in sign-off (port inputs; the flow saw +1.80); +0.455 after the mended setup ECO (partial run)
     - -1.176
     - func met; -7.3 shift at FF (sign-off)
     - 0
     - 0 router markers; drc passes
     - 10,993
     - layout-3
   * - model-2
     - (working tree of the round-robin pickers)
     - protocol models with the grant bypass
     - --
     - --
     - --
     - --
     - --
     - --
     - model-2
   * - bench-2
     - (working tree of the round-robin pickers)
     - RTL bench, 12 runs, mutants and coverage
     - --
     - --
     - --
     - --
     - --
     - --
     - bench-2
   * - bench-3
     - b9a07ff
     - RTL bench, 12 runs, request beat to own
     - --
     - --
     - --
     - --
     - --
     - --
     - bench-3
   * - hold-1
     - 67d7878 flow on layout-3's placement
     - clock tree
     - -17.08 after the tree
     - -0.168
     - 6,895 hold cells (325 in shift)
     - --
     - --
     - --
     - hold-1
   * - clock-slew-1
     - 67d7878 flow on layout-3's tree
     - global route
     - +5.15
     - 0.0
     - +24.11 at SS
     - --
     - --
     - --
     - clock-slew-1
   * - eco-route-1
     - layout-3's routed layout
     - ECO routing trial (stopped)
     - --
     - --
     - --
     - --
     - 7 router markers left
     - --
     - eco-route-1
   * - layout-4
     - 67d7878
     - detailed routing, stopped after iteration 2
     - +3.39 at global route
     - 0.0
     - +7.81 at SS after global route
     - 0
     - 2,178 router markers after iteration 2 (stopped)
     - --
     - layout-4
   * - layout-5
     - a7a6c37 and f19f373 on layout-4's placement
     - detailed routing; hold ECO routing stopped after iteration 4 of its second round
     - +5.04 at global route
     - 0.0
     - -16.36 at FF on the routed layout (204 endpoints), before the hold ECO
     - 0
     - 0 markers after detailed routing (3 h 3 min); 784 after iteration 4 of the hold ECO's second routing round (stopped)
     - --
     - layout-5
   * - layout-6
     - 537c183 to routing, then dfbe19a and be72973 (RTL of 10647f3)
     - detailed routing; hold ECO routing stopped by DRT-1231 in rounds 1 and 2, round 3 stopped unfinished
     - +5.03 at global route
     - 0.0
     - -13.85 at FF on the routed layout (182 endpoints), before the hold ECO
     - 0
     - 0 markers after detailed routing (2 h 11 min); 529 after iteration 1 of the hold ECO's second round
     - --
     - layout-6
   * - slots-1
     - 2bb10e4 and 2d08175
     - RTL bench, mutants, coverage and models; detailed placement and early sign-off
     - -4.21 at placement
     - -0.018
     - +40.05
     - --
     - --
     - 7,644.5 (floorplan)
     - slots-1
   * - layout-7
     - 902a911 to the clock tree, 875a7e4 and a9dd0e1 global route, a9dd0e1 routing, 57af0b2 hold ECO, 6b9d440 setup ECO to sign-off (RTL of 2bb10e4)
     - SIGNOFF PASS (28 passed)
     - +2.17 (sign-off)
     - 0.0
     - +0.42 (sign-off, shift at FF)
     - 0
     - 0 markers after detailed routing (1 h 5 min); nothing routed after it
     - 10,520.2
     - layout-7
   * - layout-8
     - 6b9d440 (RTL of 2bb10e4), every stage from an empty build folder
     - stopped in detailed routing (iteration 3, 679 markers) when the session ended; no verdict
     - +5.04 at global route
     - 0.0
     - --
     - 0
     - --
     - --
     - layout-8
   * - layout-9
     - 2ffe1aa (scripts of 6b9d440, RTL of 2bb10e4), every stage from an empty build folder in one make signoff, 2 h 43 min on 14 threads
     - SIGNOFF PASS (28 passed); the same routed database as layout-7 (same MD5)
     - +2.17 (sign-off)
     - 0.0
     - +0.42 (sign-off, shift at FF)
     - 0
     - 0 markers after detailed routing (1 h 15 min); nothing routed after it
     - 10,520.2
     - layout-9
   * - layout-10
     - ef2e33a, in a copy of layout-9's build folder; make signoff began at the setup ECO, whose outputs step is new (3 swaps)
     - SIGNOFF PASS (28 passed); release 1.0
     - +2.17 (sign-off)
     - 0.0
     - +0.42 (sign-off, shift at FF)
     - 0
     - 0 markers (layout-9's routing); nothing routed after it
     - 10,520.2
     - layout-10
   * - layout-11
     - ef2e33a, every stage from an empty build folder in one make signoff, started at 05:49
     - SIGNOFF PASS (28 passed); layout-8's path (6,892 func hold buffers), 0 markers after seven iterations, 2 h 54 min in all
     - --
     - --
     - --
     - --
     - --
     - --
     - layout-11
   * - tree-1
     - 23bfeea, on layout-10's final layout and sign-off folder (release 1.0)
     - measurement only (make tree-breakdown): insertion 438.7 ps at SS at the port registers, 120 to 227 ps of it in delay buffers; clock cells 4.69 mW; 8,930 hold cells, 4,160 on port inputs
     - --
     - --
     - --
     - --
     - --
     - --
     - tree-1
   * - repeat-1
     - 6383493 scripts with a checkpoint after each command, layout-11's 3_place.odb; then 7bfd5b4 twice from empty folders
     - tree stage and global route sessions run twice at 14 threads: only optimize_mirroring differs on the same input; after 1e272b2 two runs from empty folders write the same 14 stage files through global route
     - --
     - --
     - --
     - --
     - --
     - --
     - repeat-1
   * - tree-2
     - 371491e to 6682609, scratch clone on layout-11's 3_place.odb
     - clock-tree trials to the tree stage and global route: copied gates, tree on clk_core only, divider move; port registers 304.0 ps at SS (449.8), tree-stage func hold cells 3,878 (6,892)
     - --
     - --
     - --
     - --
     - --
     - --
     - tree-2
   * - layout-12
     - 7bfd5b4, every stage from an empty build folder in one make signoff, started at 14:08
     - SIGNOFF PASS (28 passed), 1 h 28 min; 0 markers after 20 min of detailed routing; clk_core at 288.3 ps at SS; 37.21 mW (33.79), so not released
     - +2.27
     - 0.0
     - +1.46 (shift, FF)
     - 0
     - 0
     - 10,541.5
     - layout-12
   * - layout-13
     - 7bb5045, every stage from an empty build folder in one make signoff, started at 15:42
     - SIGNOFF PASS (28 passed), 1 h 52 min; clk_cfg at clk_core's mean, 5,247 func and 864 shift hold cells, 63,777 cells; 37.13 mW, so not released; buffer hold ECO routed clean
     - +1.15
     - 0.0
     - +4.60 (shift, FF)
     - 0
     - 0
     - 10,599.9
     - layout-13
   * - handoff-2
     - 3fdbe2b, on layout-10's final files (release 1.0)
     - hand-off views only (make handoff-check): SDC files with the block's input drivers; every input meets hold at FF in both modes, scan_in[5] +4.41 ps (func) and +1.41 ps (shift), was -0.67 and -3.80
     - +2.17 (netlist with the delivered SDC)
     - 0.0
     - +0.42 (shift, FF, netlist with the delivered SDC)
     - --
     - --
     - --
     - handoff-2
   * - tree-3
     - 1c16e72, on layout-12's final layout and sign-off folder (release 1.1 candidate), beside layout-10
     - measurement only (make tree-breakdown): insertion 291.5 ps at SS at the port registers (layout-10 438.7), no subtree below the gates; clock cells 8.10 mW (4.69), 4.59 mW of it in the buffers ahead of the gates that feed them (1.00); 7,260 hold cells (8,930)
     - --
     - --
     - --
     - --
     - --
     - --
     - tree-3
   * - tree-4
     - 2eb2748 with the third tree's changes (9e61d91), trials p3a to p3e on layout-13's placement
     - tree stage only: gates with subtrees that stop, BUFx4f leaves, BUFx2 balance buffers; estimate outside the macros 10.73 mW (layout-13 14.71, release 1.0 11.71), port registers 324.9 ps at SS, 4,289 func hold cells
     - --
     - --
     - --
     - --
     - --
     - --
     - tree-4
   * - layout-14
     - 9e61d91, every stage from an empty build folder in one make signoff, 20:20 to 23:42
     - SIGNOFF PASS (28 passed), 3 h 22 min; the third tree: clk_core 311.4 ps at SS, clock pins 35.1 ps at TT, 5,415 func and 661 shift hold cells, 63,865 cells; 32.86 mW, 10.66 mW outside the SRAMs (8.0% under release 1.0), clock 3.84 mW; detailed routing 2 h 9 min with 902 double-spacing clock nets; views and --release not yet run
     - +0.88
     - 0.0
     - +1.83 (shift, FF)
     - 0
     - 0
     - 10,469.8
     - layout-14
   * - layout-15
     - 2031ca8 (release 1.1), every stage from an empty build folder in one make signoff, 00:16 to 03:26, on a replaced machine
     - SIGNOFF PASS (28 passed), 3 h 10 min, own checks passing; every sign-off figure and stage count as layout-14's (3_place.odb 724e7503); --release, make handoff-check, tree-breakdown, clock reports and rebank figures on it; 68 clock pins inside the tree over 60 ps at TT
     - +0.88
     - 0.0
     - +1.83 (shift, FF)
     - 0
     - 0
     - 10,469.8
     - layout-15
   * - clock-slew-2
     - 10be215 with runs/clock-slew-2.patch, global route only, on layout-15's tree stage
     - global route: the clock-slew step on every clock net; 90 to 17 nets over 47 ps at SS, 172 drivers stronger, 966 hold buffers (1,126), clock network estimate 4.01 mW (3.85); the root's port net (156 ps) and wire-bound trunk nets left; not taken further
     - +7.20
     - --
     - +10.58 (func, FF)
     - --
     - --
     - --
     - clock-slew-2
   * - clock-slew-3
     - 10be215 with runs/clock-slew-3.patch, global route only, on layout-15's tree stage
     - global route: clock-slew-2 plus a buffer at the clk_core pin and splits inside the tree; 8 nets over 47 ps but the port's net back at 158.5 ps after its buffer's net was split, 1,402 hold buffers, setup -26.33 ps before repair, clock network estimate 4.17 mW; not kept
     - +4.47
     - --
     - +10.99 (func, FF)
     - --
     - --
     - --
     - clock-slew-3
   * - clock-slew-4
     - 10be215 with runs/clock-slew-4.patch, global route only, on layout-15's tree stage
     - global route: repeaters inside the tree and a buffer at the clk_core pin; 2 nets over 47 ps at SS (the pin's net 49.5 ps, a bank delay buffer's 123.5 ps), but FF hold -29.66 ps before repair, 1,840 hold cells (1,126), repair stopped at its limit (+7.62 ps), clock network estimate 4.10 mW; not kept
     - +5.56
     - --
     - +7.62 (func, FF)
     - --
     - --
     - --
     - clock-slew-4
   * - hold-2a
     - 536aac9 with the tree stage's hold margin at 8 ps and global route's at 10 ps, global route only, on layout-15's tree
     - global route: func hold cells 3,759 and 521 (4,280 against 5,415), shift 364; 62,444 placed cells; power estimate 10.56 mW outside the SRAMs
     - +3.97
     - --
     - +25.64 (SS)
     - --
     - --
     - --
     - hold-2
   * - hold-2b
     - as hold-2a with the tree stage at 4 ps
     - global route: func hold cells 3,162 and 1,011 (4,173), shift 278; 62,248 placed cells; 10.56 mW; its margins went into fff389a
     - +7.98
     - --
     - +28.39 (SS)
     - --
     - --
     - --
     - hold-2
   * - hold-2c
     - as hold-2a with the tree stage at 0 ps
     - global route: func hold cells 2,631 and 1,416 (4,047), shift 291; 62,124 placed cells; 10.57 mW
     - +6.93
     - --
     - +29.09 (SS)
     - --
     - --
     - --
     - hold-2
   * - layout-16
     - cab809f (spare cells, hold-2b's margins), one make signoff from an empty build folder, 05:42 to 10:24
     - hold ECO: routed with 0 markers (1 h 58 min), then 29 FF hold misses (-5.67 ps) took the buffer step, whose routing stopped on DRT-1231 in all three rounds; no sign-off; 994 spare cells, check-spares passes on the routed layout
     - --
     - --
     - -5.67 (FF, routed)
     - 0
     - 0
     - --
     - layout-16
   * - eco-metal-1
     - 58516ca, make eco-metal's routing on layout-16's 5_route.odb (not signed off), a function-keeping inverter pair
     - metal-only ECO: guard passed, 5 nets to route; every round stopped on DRT-1231 on layout-16's three pins in the same order; stopped at the session's end in round 3
     - --
     - --
     - --
     - --
     - --
     - --
     - eco-metal-1
   * - rate-1
     - ce19599 (RTL of 69507f2), bench copies with ``TRACKER_ENTRIES`` passed
     - RTL bench, ``test=workload`` at 35 to 48 entries; 3.96 cycles a line at 35, 3.86 at 36, 3.64 at 48, the receive side setting the rate from 40 entries
     - --
     - --
     - --
     - --
     - --
     - --
     - rate-1
   * - wrap-1
     - ce19599 (RTL of 69507f2), and copies with the pickers of 2bb10e4 and with all of 2bb10e4's RTL
     - synthesis only; the pickers' wrap search costs 888 cells and 78.66 um2 (51,579 cells against 50,691)
     - --
     - --
     - --
     - --
     - --
     - 14,917.65 with the macros (synthesis)
     - wrap-1
   * - layout-17
     - be5eb94 (RTL of 69507f2, second hold session at global route, outline kept at RTL freeze), one make signoff from an empty build folder, 23:21 to 03:09
     - SIGNOFF PASS (28 passed); own checks pass at 07086a8 on its files (the scan trace set unused spare flops aside); 0 markers, 615,873 um; no hold ECO needed; 966 spare cells
     - +8.38
     - 0
     - +1.32 (FF, sign-off)
     - 0
     - 0
     - 10,540 (sign-off)
     - layout-17
   * - eco-metal-2
     - 07086a8 in layout-17's clone, make eco-metal of a function-keeping inverter pair on release 1.2's final layout
     - metal-only ECO: guard passed, 5 nets to route; the router read 1,529 and 1,478 violations after its first two passes and stopped on DRT-1231 on three untouched scan-flop pins in round 1; round 2 stopped at the session's end; no ECO sign-off
     - --
     - --
     - --
     - --
     - 1,478 (router, second pass)
     - --
     - eco-metal-2
   * - bench-4
     - 88b033d, and scratch clones with the reset of ``count_hold_cycles`` removed and the command code reset to 1
     - RTL bench, 12 runs; each change passes the bench of 4d8ef6f and fails the new ``counters_reset`` or ``command_reset`` test
     - --
     - --
     - --
     - --
     - --
     - --
     - bench-4
   * - layout-18
     - make finish at 4d8ef6f (release 1.2's flow) from an empty build folder, then make signoff at c5c7d11 (bench of run bench-4) on it, 01:14 to 05:03
     - SIGNOFF PASS (28 passed), own checks pass; signoff --release at c5c7d11 SIGNOFF PASS (29 passed); every stage file through 6_final.odb has layout-17's MD5, the GDS differs in its write time
     - +8.38
     - 0
     - +1.32 (FF, sign-off)
     - 0
     - 0
     - 10,540 (sign-off)
     - layout-18
