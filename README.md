# Guyandotte-MBX mailbox engine

`mailbox_engine` is the coherent mailbox engine of an RPC SmartNIC. It serves 128
host cores over one coherent host link, through a request line and a response
line of 64 bytes per core. Requests arrive on a 512-bit AXI4-Stream; the engine
takes ownership of the core's request line and writes the request into it.
When a core rewrites its response line, the engine sees the snoop, reads the line
back, checks its header against the connection and sends it on the transmit
stream. The block is closed flat in ASAP7 at 850 MHz, with eleven SRAM macros of
the revised release (eight 256x64 line-buffer banks, two 256x64 connection-table
banks and one 256x32 line-record bank; no 256x128).

![Final layout](doc/layout.png)

The picture shows the final layout of run layout-3 with its fill left out
(`make picture`): the eight line-buffer banks
in four facing pairs across the middle, the connection and line-record banks in
the south-west corner, the coherent port (red pins) on the north edge, the
streams (blue) on the south edge and the register port, clocks and scan (green)
on the west edge. Cells are coloured by unit (tracker red, coherent port orange,
streams cyan, line buffer green, unnamed repair and logic cells grey).

## Status

The design is **not signed off**. The RTL is frozen at commit 53e01eb (see the
interface specification), and the flow has stages from synthesis to GDS: clock
tree, hold repair in both modes, global and detailed routing, a hold ECO and a
setup ECO on extracted parasitics, fill, views and the stream. The full-size
design has been routed from a clean checkout with no router marker (runs
layout-1 and layout-2). The hold ECO on that routed database stopped in its
detailed routing with DRT-1231 (a pin left without access) after 1,277 hold
buffers, so `make signoff` does not yet reach its end. Fill, stream and a
whole `signoff run` in both modes were made on the routed database without an
ECO instead (run layout-2, `-D flow_out=build/noeco`, 73 minutes). 24 checks
passed (among them equiv, rtl, gatesim, crossings, routing, LVS, power, IR,
sdc, constrained and exceptions) and four failed (slack, clocks, electrical,
drc); each failed item stands in `signoff/pending` with its figure and cause.
`runs/signoff.csv` holds the figures that run recorded. The setup ECO by
threshold-voltage swaps, repaired since, takes that routed layout to +1.38 ps
at SS with no wire changed (flow's timer, run layout-2).

| target | specification | measured | run, commit |
|---|---|---|---|
| standard cells | about 50,000 | 50,054 after synthesis (36 tracker entries) | layout-1, 53e01eb |
| SRAM macros | 11, no 256x128 | 11, no 256x128 (`make check-no256x128`) | layout-1 |
| clk_core | 850 MHz (1,176 ps) at SS, 5% OCV, 35 ps uncertainty | met after the setup ECO: +1.376 ps at SS in sign-off's slack check (a run of some checks, b6939d9); -26.8 ps on 134 endpoints in the whole run, without an ECO | layout-2 |
| hold | no violation in either mode | func -6.1 ps at FF (21 endpoints); shift -111 ps at SS and 2,394 endpoints at FF, behind clock gates that the flow's shift session left untimed (sign-off) | layout-2 |
| port-register skew | 30 ps about the mean in the plan; sign-off's bar 5% of the period (58.8 ps) | sign-off: 1 of 2,121 over, `u_line_buffer.stage_data[45]` at +70.9 ps; own report -28.7 to +87.7 ps at SS on the final layout (-30.8 to +37.6 after the tree) | layout-2 |
| outline | 1.4 to 1, 53% starting utilization | die 203.148 x 146.340 um, 52.88% | layout-1 |
| global route | no overflow | 0, 27.3% of resources | layout-1 |
| SLVT share | at most 32% of instances | 415 of 60,824 (0.7%) after the tree (`make check-slvt`) | layout-1 |
| snoop to data response | at most 6 cycles | 4 cycles, worst over all 12 bench runs | `make test`, 9e10021 |
| sustained rate | at most 4.0 cycles per line | 3.88 | tracker-size (bench at 36 entries) |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `make test`, 9e10021 |
| coverage | 90% of lines and branches | 100% and 100% (one exclusion) | `make test`, 9e10021 |
| scan | 16 chains, full scan | 16 chains of 931 to 932 flops; the shift simulation passes on the final layout (336 s) | `tests/scan_shift.sh`, layout-2 |
| static IR drop | within 3% per rail | 0.55% on VDD, about 0.6% on VSS, at 32.7 mW with 1.2 mW per SRAM (sign-off `ir` passes) | layout-2 |
| routing | no router marker | 0 after iteration 6 of detailed routing (2 h 58 min at 14 threads), 574,148 um | layout-2, 67b1e07 |
| DRC, LVS, antennas | clean | LVS passes; DRC fails 2 rules (M6.W.2, 209; V7.M7.EN.1, 26) at the grid's M5-to-M8 via stacks; the kit has no antenna rules | layout-2 |

The runs table and a record of each run are in `runs/`. Known weaknesses:

* The read-back and transmit pickers take the lowest marked line, so under a
  sustained overload a high line can wait without bound. At 36 entries the
  bench measured a wait of 10,241 cycles in `test=responses`. A fair picker is
  the cure.
* The grant bypass added for timing is covered by the bench but not by the
  pipeline model.
* The port registers spread 38 ps beyond their mean at SS after the tree,
  against the plan's 30 ps, and moving registers and gates between leaves did
  not close it (run cts-trials). On the final layout one register,
  `u_line_buffer.stage_data[45]`, is 70.9 ps late, over sign-off's 58.8 ps.
* The bank clock gates drive the macros' clock pins unbuffered after the tree
  (385 ps of slew at SS). The hold ECO adds a clock buffer after each; the
  clock-tree stage should do it.
* The hold ECO stops in its routing: after 1,277 hold buffers (1,111 endpoints
  under the 12 ps margin at FF on extracted parasitics, worst -15.5 ps), the
  router ran two whole-die iterations in 69 minutes and then stopped with
  DRT-1231 on two scan pins that the ECO had not touched (run layout-2). The
  ECO wrote no database, so the layout that goes through sign-off in run
  layout-2 has no ECO.
* Shift-mode hold misses behind clock gates (-111 ps at SS, 2,394 endpoints at
  FF in sign-off): with scan_en held at 1 the flow's OpenSTA passes no clock
  edge through the kit's ICG, so the shift-mode hold repair never saw those
  paths. `flow/hold.tcl` now holds only the scan flops' SE pins in shift
  mode, which times those paths as sign-off does (-111.23 ps at SS on the same
  layout); it has not yet run through a clock-tree stage.
* Slew after routing: 231 pins over the 320 ps limit at SS, the eleven bank
  gates and about 220 data and scan pins. The flow repairs slew only up to
  global routing.
* DRC: the grid's M5-to-M8 via stacks leave M6 pads 1.6 um tall (M6.W.2, 209
  markers) and break the V7 enclosure (V7.M7.EN.1, 26). The grid needs M6 and
  M7 straps or smaller stacks, which means a new floorplan and a new pass.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file, top `mailbox_engine` |
| `sim/` | simulation models of the SRAM macros and the kit's clock gate |
| `tb/` | self-checking testbench and its reference model |
| `tests/` | the four-state run, the scan shift simulation and the CI driver |
| `model/` | Murphi models of the protocol and of the snoop pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `checks/` | the project's own physical checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | design plan, interface specification, integration notes, design review, protocol models |
| `runs/` | runs table and records |

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
`SIGNOFF PASS` signs the design off. It also needs Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. `make model` needs rumur (Debian package `rumur`),
and `make picture` needs ImageMagick.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: `signoff run --only lock,design,bench,mutants`, coverage, the four-state run, synthesis, floorplan and global placement with their checks, `signoff run --early` on the placed database, and the floorplan, 256x128, SLVT and size checks |
| `make bench` | the testbench through `signoff` |
| `make model` | both Murphi models (outside CI, about three minutes) |
| `make place`, `make cts`, `make route`, `make eco`, `make finish` | the flow to each stage; `make finish` ends with the GDS |
| `make handoff` | the views for chip integration, in `build/mailbox_engine/handoff` |
| `make clock-reports` | insertion delay and skew at the port registers and the banks, one corner a session |
| `make scan-shift` | the scan shift simulation through every chain of the final layout (`make scan-shift-self-test` checks it on broken copies) |
| `make coverage` | line and branch coverage of all bench runs |
| `make picture` | the layout picture from the newest database |
| `make signoff` | every stage from a clean checkout, then `signoff` (recorded in `runs/signoff.csv`) and the project's own checks |

`make test` prints one line per step and closes with `N passed, N failed`.
Threads are pinned with `THREADS` (8 by default).
