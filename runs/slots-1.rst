slots-1: older-first response slots
===================================

Grant data waits in the adapter's two response slots until the line buffer
takes it. The frozen RTL loaded slot 0 whenever it was empty and always drained
slot 0 first (``merge_slot = ~merge_candidates[0]``, and the same for
``readback_slot``). Under a steady stream of ``grant_s_data`` slot 0 was
refilled about five cycles after each release and won again, so a line in
slot 1 stayed there for as long as the stream lasted. Its tracker entry could
not retire, and a second mark on that line then waited behind every other
read-back.

The slots now drain the older line first when both hold the same kind, and a
merge still goes before a read-back line (commit 2bb10e4). ``merge_slot`` and
``readback_slot`` drive the 512-bit slot mux ahead of ``stage_data``, so they
are flops loaded from the slots' next state, with a ``slot_older`` flop, and
no longer one gate behind the slot flops. The interface specification gives
the order and the wait in section Response slots.

The flood
---------

``test=flood`` invalidates response lines 128 to 255 in turn, one every two
cycles for 5,000 cycles, after a short burst of normal traffic. The same flood
now closes ``test=responses``, because the bench already has its 12 runs. On the
frozen slots both fail on the read-back picker bound::

   test=flood:
   BENCH FAIL: cycle 10778: read-back picker unfair: line 131 waits behind 164 other read-backs since cycle 9960
   test=responses:
   BENCH FAIL: cycle 24364: read-back picker unfair: line 131 waits behind 164 other read-backs since cycle 23546

On the new RTL both pass. In ``test=flood`` grants waited 3,889 cycles for a
response credit, so both slots were full for most of the flood, and the worst
read-back wait was 94 other read-backs and 475 cycles. The test fails on its own
checks when the flood is too gentle to fill the slots (one snoop every 16
cycles gave no credit wait and at most 23 read-backs ahead of a waiting line).
Three hand-made faults of ``slot_older`` (stuck at 0, stuck at 1, and the newer
slot first) each fail both runs with the same message.

The slot wait is not visible at the ports, because the response credit that
marks a slot's release carries no tag. So the bench checks the consequence, the
read-back bound, and not the time in the slot. Outside the project, a bench copy
with a probe on the slots gave the worst time of a read-back line in a slot:

================  ============  ============
run               frozen slots  older first
================  ============  ============
workload          5             5
reset_core        174           5
reset_cfg         5             5
backpressure      45            8
errors            20            5
responses         16            7
races             20            6
startup           5             5
protocol          1             1
mixed, seed 7     284           7
tracker           210           8
reset_pulse       39            5
flood             942, still    6
                  held at the
                  failure
================  ============  ============

A second probe counted from the grant at the port. Over all 13 runs a
``grant_s_data`` line left its slot within 10 cycles and its check ended within
16, against the 11 and 20 that the specification derives.

Checks on the new RTL
---------------------

Each with ``-j 2`` and its own output folder:

==============================================  ==================================
check                                           result
==============================================  ==================================
signoff ``--only lock,design,bench``            pass, 12 of 12 runs, 74 s; 3.86
                                                cycles a line, snoop latency 4,
                                                start-up 1,075 cycles
signoff ``--only mutants``                      29 of 30 and 20 of 20 caught (the
                                                survivor is ``s2_line_select[240]``
                                                as in run bench-2), 9 min
signoff ``--only coverage``                     lines 897 of 897, branches 425 of
                                                425
``make model`` (2 threads)                      messages 367,230 states, pipeline
                                                3,944,510 states, no error
``make fourstate``                              15 passed, 0 failed
==============================================  ==================================

The pipeline model was not changed. It keeps its grants in arrival order and
already took the older one of each kind, but with one line of each kind it never
holds two of one kind. At two threads the pipeline model took 363 s.

Synthesis and placement
-----------------------

``make synth``, ``make check-cells`` and ``make early`` with ``THREADS=2``. The
frozen slots column is run layout-6's placement (commit 537c183, whose stages
up to routing are those of dfbe19a). Synthesis of dfbe19a by
the same script gave the same netlist again (50,631 cells, 14,835.26 um2 with
the macros).

==========================================  ===============  ===============
figure                                      frozen slots     older first
==========================================  ===============  ===============
cells after synthesis (check-cells)         50,631           50,873
cells after synthesis, with the 11 macros   50,642           50,884
cell area at the floorplan (um2)            7,611.6          7,644.5
die (um)                                    204.174 x 145.8  204.606 x 145.8
die area (um2)                              29,768.6         29,831.6
setup repair at placement, start (ps)       -455.6, 1,528    -339.8, 1,577
                                            endpoints        endpoints
setup repair at placement, end (ps)         +1.32            +0.24
placed database, WNS at SS (ps)             -4.02            -4.21
placed database, TNS at SS (ps)             -4.99            -18.47
placed database, hold at SS (ps)            +41.08           +40.05
worst ``stage_data`` endpoint (ps)          -0.41            +9.75
==========================================  ===============  ===============

The three flops and their next-state gates cost little in themselves. ABC, which
maps for delay, spread the rest of the change over the design: OR3 and OR4 cells
fell by 673 and OA21, OR2 and OA33 rose by 875. The worst paths of the placed
database (``3_place_timing.rpt``) are the snoop merge select ``snoop3_slot`` into
``coh_snprsp_data[135]`` (-4.21 ps), two counter carry chains and the tracker's
line state, none through the slot selects. From ``readback_slot`` the worst path
ends at ``stage_data[387]`` with +240.5 ps, and from ``merge_slot`` at a bank
address with +519.5 ps. The paths into both flops have +92 and +93 ps. The worst
``stage_data`` endpoint now starts at ``slot_valid[0]`` through the load
decision (+9.75 ps), where on dfbe19a it started at ``snoop_port_valid``
(-0.41 ps). The early sign-off check passed (lock, placement, exceptions,
constrained, sdc).

What failed or was not checked
------------------------------

The larger netlist widens the die by 0.432 um to 204.606 um, past the die width
goal of 204.174 um in the sign-off configuration and past the outline in the
integration notes, and leaves 18.4 um2 below the locked 29,850 um2. The goal,
the plan's floorplan table and the outline in the integration notes now give
the new die. Gate-level simulation, the clock tree,
routing and the later stages were not run on the new RTL.
