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

The design is **not signed off**. The last whole `make signoff` is run layout-3
(commit 8d567e7, frozen RTL of 53e01eb): a routed layout with no router marker
on which 24 sign-off groups passed and three items stayed open, setup at SS
(-35.6 ps on the coherent port's inputs), shift-mode hold (-7.3 ps at FF on 6
SI pins) and clock slew at TT (4 of 14,911 clock pins over 60 ps).

Since then the RTL and the flow have changed, and no run has yet been through
sign-off with them:

* The read-back and transmit pickers are round robin, so a marked line waits
  for at most 127 other picks (commit 10647f3, an RTL change after freeze named
  in the interface specification). The bench asserts the bound, and the
  pipeline model now has the grant bypass (runs bench-2 and model-2).
* The response slots drain the older line first, so granted data waits in a
  slot for a bounded time (commit 2bb10e4, the second RTL change after freeze,
  named in the interface specification). Before it, a line in slot 1 waited
  as long as a stream of grants lasted; the bench's flood test fails on the
  old slots and passes on the new (run slots-1). The netlist grew by 242 cells,
  and the die is 204.606 um wide.
* The die is 1.4 to 1 and fits the locked 29,850 um2 (8cd9974).
* The scan chains are reordered on the built tree with lockup latches, shift
  hold repair may use the kit's delay cells, clock leaves are held to 47 ps at
  SS at global route, and one hold ECO covers both modes (67d7878; runs
  hold-1, clock-slew-1, eco-route-1). The clock-gate subtrees are balanced
  against each other (a7a6c37).
* A hold ECO routing round stopped by DRT-1231 starts again in a new session
  from the routed database (dfbe19a, be72973).

Runs layout-4 and layout-5 (records in `runs/`) reached detailed routing and
the hold ECO; layout-5's ECO routing did not converge. Run layout-6 took the
RTL before the older-first slots (10647f3) from an empty build folder through
detailed routing, with no marker after 2 h 11 min, and into the hold ECO:
190 buffers at FF (worst -13.85 ps before, at the line-buffer banks' write
data, design review case L8). Its first routing round stopped on DRT-1231 at
a scan enable pin, and the second, in a new session, fell to 529 markers
and then stopped on DRT-1231 at another scan pin (design review, case L9).
The third round could not finish in the time left and was stopped. The setup
ECO, finish, GDS and sign-off of layout-6 were not run, so no run since
layout-3 has been through sign-off. The stages up to the routed layout took
3 h 39 min on 14 threads (`runs/layout-6.rst`).

`signoff/pending` lists every open item with its figure and cause;
`runs/signoff.csv` holds the figures that run layout-3 recorded.

| target | specification | measured | run, commit |
|---|---|---|---|
| standard cells | about 50,000 | 50,884 after synthesis with the older-first slots (36 tracker entries, 11 macros included), 50,642 before them; layout-3's final layout had 74,382 without fill and taps | slots-1, 2bb10e4; layout-6 synthesis, 10647f3; layout-3 |
| SRAM macros | 11, no 256x128 | 11, no 256x128 (`make check-no256x128`) | layout-3 |
| clk_core | 850 MHz (1,176 ps) at SS, 5% OCV, 35 ps uncertainty | missed in the whole run: -35.6 ps on 77 of 15,844 endpoints, the coherent port's inputs, which the flow's setup ECO did not see (SDC read before the parasitics); +0.455 ps in sign-off's slack check after the mended setup ECO on the same layout (123 swaps, a partial run) | layout-3, 8d567e7; 0b9c064 |
| hold | no violation in either mode | func met at every corner; shift -7.3 ps at FF (6 SI pins) and -0.5 ps at TT (2), with no hold repair in shift after routing (sign-off) | layout-3 |
| port-register skew | 30 ps about the mean in the plan; sign-off's bar 5% of the period (58.8 ps) | sign-off: none over; own report -18.4 to +22.5 ps about a mean of 421.3 ps at SS on the final layout (-19.9 to +29.3 ps after the tree) | layout-3 |
| outline | 1.4 to 1, 53% starting utilization, die at most 29,850 um2 | die 204.606 x 145.800 um (29,832 um2, 1.4033 to 1), 53.00% at the floorplan | slots-1, 2bb10e4 |
| global route | no overflow | 0, 31.45% of resources, 737,225 um | layout-3 |
| picker fairness | bounded wait | a marked line waits for at most 127 other picks; worst seen 120 read-backs and 2,012 cycles (bench-2); in the flood, 94 read-backs and 475 cycles, where the old slots failed the bound (slots-1) | bench-2, slots-1 |
| SLVT share | at most 32% of instances | 710 of 74,382 (1.0%) on the final layout (`make check-slvt`) | layout-3 |
| snoop to data response | at most 6 cycles | 4 cycles, worst over all 12 bench runs | slots-1 (bench-2 before the slot change) |
| sustained rate | at most 4.0 cycles per line | 3.86 | slots-1 (bench-2 before the slot change) |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | slots-1 |
| coverage | 90% of lines and branches | 100% and 100% (897 lines, 425 branches, one exclusion) | slots-1 |
| scan | 16 chains, full scan | 16 chains of 931 to 932 flops; the shift simulation passes on the final layout (310 s) | `tests/scan_shift.sh`, layout-3 |
| static IR drop | within 3% per rail | 0.69% on VDD (4.81 mV), 0.88% on VSS (6.14 mV), with 1.2 mW per SRAM (sign-off `ir` passes) | layout-3 |
| routing | no router marker | 0 after iteration 6 of detailed routing (2 h 27 min at 14 threads), 601,160 um; 0 after the hold ECO's routing (1 h 26 min); sign-off `routing` passes | layout-3 |
| DRC, LVS, antennas | clean | sign-off `drc` and `lvs` pass; the kit has no antenna rules | layout-3 |

The runs table and a record of each run are in `runs/`. Known weaknesses:

* No run since layout-3 has been through sign-off, so the fixes of the SS
  setup miss (SDC read after the parasitics, 0b9c064), of shift-mode hold (one
  hold ECO for both modes) and of clock slew (leaves held at global route) are
  shown only on layout-3's databases and on the runs' own stage reports.
* Detailed routing takes 2 h 30 min to 3 h at 14 threads whatever the cell
  count: its first pass cost about 7 h of CPU in layout-3, layout-4 and
  layout-5, and layout-5's took 3 h 3 min with 4,300 fewer cells than
  layout-3. Each ECO's routing walks the whole die (1 h 26 min for 44 buffers
  in layout-3), and layout-5's, for 222 buffers, restarted on DRT-1231 and did
  not converge (784 markers after iteration 4). Routing only the changed nets
  left 7 markers (run eco-route-1). So `make signoff` is not yet under 5
  hours, and a run needs more than one session.
* Hold at FF moves after the tree stage's repair: the clock-leaf step at
  global route changes the clocks, and routed parasitics put the line-buffer
  banks' clocks 23 ps after their write-data registers, where the estimates
  gave 11.5 ps (run layout-5, design review case L8).
* The tree stage repairs hold on placement parasitics, where a BUFx2 gives
  about 10 ps at FF against 15 ps routed. On layout-3 the port inputs that
  missed setup at SS carried eight such buffers and had +71 ps of hold slack
  at FF after routing. Repair on global-route parasitics did not finish a pass
  in 25 minutes (run hold-1).
* Late clock-gate subtrees are not made earlier; the balance only delays the
  early ones.
* The hand-off views are checked on run layout-3's final files only. There
  the check fails because the layout misses the coherent port's budget (-8.8
  ps at `coh_rsp_data[487]`). `write_timing_model` leaves the derates out of
  every arc, so `flow/views.tcl` measures each port's shift and
  `flow/view_derates.tcl` adds it. A Liberty view keeps one clock-to-output
  table for both checks, so output hold in the SS and TT views and output
  setup in the FF view are optimistic. OpenSTA passes no clock through the
  kit's clock gate with `SE` held at 1, so the check reads the gates without
  that arc's condition, as sign-off does, and an integrator using OpenSTA must
  do the same for the shift SDC.
* The bench asserts the transmit picker's bound as "no other core sends twice",
  not as a total of 127, since the specification gives no start at the ports
  for that count. It prints the worst snoop latency of each run, and the time
  from a request beat to the `own` of its line at the coherent port, since the
  line-buffer write is inside the engine, where the bench does not look.
* `flow/scan_reorder.tcl` and `flow/scan_stitch.tcl` each carry their own
  copies of the small netlist-walking procedures, as do `flow/hold.tcl` and
  `flow/eco_hold.sdc` for their mode handling.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file, top `mailbox_engine` |
| `sim/` | simulation models of the SRAM macros and the kit's clock gate |
| `tb/` | self-checking testbench and its reference model |
| `tests/` | the four-state run, the scan shift simulation, the hand-off check, the rebank figures and the CI driver |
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
`make picture` needs ImageMagick, and `make handoff-check` needs KLayout, Tcl
(`tclsh`) and Python 3 (with `tomllib`, 3.11 or later).

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: `signoff run --only lock,design,bench,mutants`, coverage, the four-state run, synthesis, floorplan and global placement with their checks, `signoff run --early` on the placed database, and the floorplan, 256x128, SLVT and size checks |
| `make bench` | the testbench through `signoff` |
| `make model` | both Murphi models (outside CI, about three minutes) |
| `make place`, `make cts`, `make route`, `make eco`, `make finish` | the flow to each stage; `make finish` ends with the GDS |
| `make clock-reports` | insertion delay and skew at the port registers and the banks, one corner a session |
| `make scan-shift` | the scan shift simulation through every chain of the final layout (`make scan-shift-self-test` checks it on broken copies) |
| `make coverage` | line and branch coverage of all bench runs |
| `make picture` | the layout picture from the newest database |
| `make handoff`, `make handoff-check` | the views for chip integration, and their read-back by the tools that use them (`make handoff-self-test` checks it on broken views) |
| `make signoff` | every stage from a clean checkout, then `signoff` (recorded in `runs/signoff.csv`) and beside it the project's own checks |

`make test` prints one line per step and closes with `N passed, N failed`.
Threads are pinned with `THREADS` (8 by default).
