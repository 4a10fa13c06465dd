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
interface specification). `make signoff THREADS=14` ran from a clean checkout
at commit 8d567e7 through every stage to the GDS, the whole `signoff run` in
both modes and the project's own checks (run layout-3, 12:37 to 19:27 on 14
threads): a routed layout with no router marker, after a hold ECO whose 44
buffers routed clean in one round and a setup ECO of four threshold-voltage
swaps. Sign-off: 24 groups passed, among them equiv, rtl, gatesim, crossings,
routing, drc, LVS, power, IR, sdc, constrained and exceptions; four failed. In `drc` and
`electrical` only pending rows of run layout-2 failed, under which nothing
fails any more. What stays open: setup at SS (-35.6 ps on 77 of 15,844
endpoints, the coherent port's inputs), shift-mode hold (-7.3 ps at FF on 6
SI pins) and clock slew at TT (4 of 14,911 clock pins over 60 ps, 69.6 ps at
worst).

Two flow faults showed up in that run and are mended on main, but have not
yet been through `make signoff`: the flow read the SDC before the parasitics,
so its setup ECO took another reference register for the port delays than
sign-off does and missed -35.6 ps on the coherent port's inputs (0b9c064; the
mended setup ECO on the same layout gave +0.455 ps in sign-off's slack
check, a partial run), and nothing repaired hold in shift mode after routing
(a shift hold ECO stage, 9b2459c). `signoff/pending` lists every open item
with its figure and cause; `runs/signoff.csv` holds the figures that run
recorded.

| target | specification | measured | run, commit |
|---|---|---|---|
| standard cells | about 50,000 | 50,054 after synthesis (36 tracker entries); 74,382 on the final layout without fill and taps | layout-3, 53e01eb |
| SRAM macros | 11, no 256x128 | 11, no 256x128 (`make check-no256x128`) | layout-3 |
| clk_core | 850 MHz (1,176 ps) at SS, 5% OCV, 35 ps uncertainty | missed in the whole run: -35.6 ps on 77 of 15,844 endpoints, the coherent port's inputs, which the flow's setup ECO did not see (SDC read before the parasitics); +0.455 ps in sign-off's slack check after the mended setup ECO on the same layout (123 swaps, a partial run) | layout-3, 8d567e7; 0b9c064 |
| hold | no violation in either mode | func met at every corner; shift -7.3 ps at FF (6 SI pins) and -0.5 ps at TT (2), with no hold repair in shift after routing (sign-off) | layout-3 |
| port-register skew | 30 ps about the mean in the plan; sign-off's bar 5% of the period (58.8 ps) | sign-off: none over; own report -18.4 to +22.5 ps about a mean of 421.3 ps at SS on the final layout (-19.9 to +29.3 ps after the tree) | layout-3 |
| outline | 1.4 to 1, 53% starting utilization | die 203.148 x 146.340 um, 52.88% at the floorplan, 65% on the final layout (18,486 um2 of cells) | layout-3 |
| global route | no overflow | 0, 31.45% of resources, 737,225 um | layout-3 |
| SLVT share | at most 32% of instances | 710 of 74,382 (1.0%) on the final layout (`make check-slvt`) | layout-3 |
| snoop to data response | at most 6 cycles | 4 cycles, worst over all 12 bench runs | `make test`, 9e10021 |
| sustained rate | at most 4.0 cycles per line | 3.88 | tracker-size (bench at 36 entries) |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `make test`, 9e10021 |
| coverage | 90% of lines and branches | 100% and 100% (one exclusion) | `make test`, 9e10021 |
| scan | 16 chains, full scan | 16 chains of 931 to 932 flops; the shift simulation passes on the final layout (310 s) | `tests/scan_shift.sh`, layout-3 |
| static IR drop | within 3% per rail | 0.69% on VDD (4.81 mV), 0.88% on VSS (6.14 mV), with 1.2 mW per SRAM (sign-off `ir` passes) | layout-3 |
| routing | no router marker | 0 after iteration 6 of detailed routing (2 h 27 min at 14 threads), 601,160 um; 0 after the hold ECO's routing (1 h 26 min); sign-off `routing` passes | layout-3 |
| DRC, LVS, antennas | clean | sign-off `drc` and `lvs` pass; the kit has no antenna rules | layout-3 |

The runs table and a record of each run are in `runs/`. Known weaknesses:

* The read-back and transmit pickers take the lowest marked line, so under a
  sustained overload a high line can wait without bound. At 36 entries the
  bench measured a wait of 10,241 cycles in `test=responses`. A fair picker is
  the cure.
* The grant bypass added for timing is covered by the bench but not by the
  pipeline model.
* The flow read the SDC before the parasitics in every stage after the tree,
  so the port delays counted from another reference register than sign-off's
  and the setup ECO missed -35.6 ps on the coherent port's inputs (run
  layout-3). Mended in 0b9c064 and tried on that run's layout (+0.455 ps in
  sign-off's slack check after 123 swaps), but not yet through `make signoff`.
* Hold in shift mode after routing: the tree stage repairs it, and nothing
  after routing did, so 6 SI pins miss by up to 7.3 ps at FF (run layout-3). A
  shift hold ECO stage (9b2459c) found 80 endpoints and added 82 buffers in a
  trial on the routed layout; it has not yet been routed or signed off.
* Each ECO's detailed routing walks the whole die: 44 hold buffers took
  1 h 26 min of routing (run layout-3), and the shift hold ECO adds a second
  round of the same kind.
* The shift-mode repairs hold the scan flops' SE pins at 1 in place of the
  port, since the flow's OpenSTA passes no clock edge through the kit's ICG
  with its SE held at 1. `flow/hold.tcl` and `flow/eco_shift.sdc` each do it
  in their own code.
* Clock slew at TT: 4 of 14,911 clock pins are over the 60 ps limit, 69.6 ps
  at worst at `u_coherent_port.g_answer_slot[2].data[260]` (run layout-3).
  The leaves are sized on placement parasitics, and nothing after the tree
  repairs clock slew.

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
