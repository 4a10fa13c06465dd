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

The picture shows the final layout of run layout-10 (release 1.0) with its fill left out
(`make picture`): the eight line-buffer banks
in four facing pairs across the middle, the connection and line-record banks in
the south-west corner, the coherent port (red pins) on the north edge, the
streams (blue) on the south edge and the register port, clocks and scan (green)
on the west edge. Cells are coloured by unit (tracker red, coherent port orange,
streams cyan, line buffer green, unnamed repair and logic cells grey).

## Status

The design is **signed off**, and release 1.0 (ef2e33a, tag `v1.0`) is its
hand-off and the current release (section Release 1.0). The flow on main has
moved on: it builds a shallower clock tree and repeats to the file, and its
third tree (run layout-14) passes sign-off with less power than release 1.0;
it is not yet released (section Release 1.1 work). The figures below are release 1.0's.

* Run layout-9, one `make signoff THREADS=14` at 2ffe1aa from an empty build
  folder in a fresh clone, ended in `SIGNOFF PASS` (28 groups passed; frozen,
  antenna, rebuilt, levels, faults and record not applicable) in 2 h 43 min,
  and the project's own checks, run beside it, all passed
  (`runs/layout-9.rst`). It made layout-7's layout again: its routed database
  has the same MD5, and `runs/signoff.csv`, which it wrote, is layout-7's
  line for line. `signoff/pending` is empty. The RTL is that of 2bb10e4
  (round-robin pickers and older-first response slots).
* Run layout-10, `make signoff THREADS=14` at ef2e33a in a copy of layout-9's
  build folder, began at the setup ECO, whose new step times the outputs as
  the top sees them (3 cells swapped), and ended in `SIGNOFF PASS` with the
  same figures. It is the database of release 1.0, and `make handoff-check`
  passes on its views (`runs/layout-10.rst`).
* Run layout-11, `make signoff THREADS=14` at ef2e33a from an empty build
  folder, was started at 05:50 to show the release commit in one run. It
  took layout-8's path, not layout-9's (6,892 func hold buffers against
  6,930), routed with no marker after seven iterations, and ended in
  `SIGNOFF PASS` (setup +1.32 ps at SS, hold +3.39 ps at FF) with every own
  check passing, in 2 h 54 min (`runs/layout-11.rst`). So the release
  commit passes in one run on both of the layouts that the flow has made.

What took the block from layout-3's three open items to the pass:

* Hold at FF is repaired on global-route parasitics after the clock-leaf step,
  with margins taken from layout-6's routed slack (1,449 buffers), so the
  routed layout had one endpoint under 0 ps at FF instead of 73 (design
  review, case L8).
* The routed-layout ECOs route nothing: the hold ECO swaps the cells of a
  failing path to their RVT twins where setup at SS allows, and the setup ECO
  mends slew by swapping drivers to faster twins. The buffer ECO's routing,
  which stopped on DRT-1231 in layouts 5, 6 and 7, was not needed (case L9).
* The clock-leaf step's split no longer moves a driver away from its
  non-register loads (case L12), which had put 88 ps of wire delay into a
  coherent-port slot clock.
* The SDC is read after the parasitics (0b9c064), one hold step covers both
  modes, the chains are reordered on the tree (551 shift hold cells against
  9,926 in layout-3), and the clock leaves are held at global route.

| target | specification | measured | run, commit |
|---|---|---|---|---|
| standard cells | about 50,000 | 50,873 after synthesis (sign-off), 45,736 without buffers and ties; 66,229 placed cells on the final layout (sign-off's count) | layout-9 |
| SRAM macros | 11, no 256x128 | 11, no 256x128 (`make check-no256x128` on the netlist and the final layout) | layout-9 |
| clk_core | 850 MHz (1,176 ps) at SS, 5% OCV, 35 ps uncertainty | met: +2.17 ps setup at SS (sign-off), +128.3 ps at TT, +194.8 ps at FF | layout-9, 2ffe1aa |
| hold | no violation in either mode | met at every corner: func +2.15 ps at FF, shift +0.42 ps at FF (sign-off) | layout-9 |
| clock slew | 60 ps at clock pins at TT | 45.5 ps (sign-off) | layout-9 |
| port-register skew | 30 ps about the mean in the plan; sign-off's bar 5% of the period (58.8 ps) | sign-off: 40.7 ps at worst at SS (bar 58.8 ps); own report on the final layout at SS: -31.4 to +45.4 ps about the port registers' mean of 438.7 ps, so the plan's 30 ps is missed | layout-9 |
| outline | 1.4 to 1, 53% starting utilization, die at most 29,850 um2 | die 204.606 x 145.800 um (29,832 um2, 1.4033 to 1), 53.00% at the floorplan | layout-9 |
| global route | no overflow | 0, 33.56% of resources, 776,810 um | layout-9 |
| picker fairness | bounded wait | a marked line waits for at most 127 other picks; worst seen 120 read-backs and 2,012 cycles (bench-2); in the flood, 94 read-backs and 475 cycles, where the old slots failed the bound (slots-1) | bench-2, slots-1 |
| SLVT share | at most 32% of instances | 720 of 66,229 (1.1%) on the final layout (`make check-slvt`) | layout-9 |
| snoop to data response | at most 6 cycles | 4 cycles, worst over the sign-off bench runs | layout-9 |
| sustained rate | at most 4.0 cycles per line | 3.86 (sign-off bench) | layout-9 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (sign-off) | layout-9 |
| coverage | 90% of lines and branches | 100% and 100% (sign-off) | layout-9 |
| scan | 16 chains, full scan | 16 chains of 933 to 934 flops with 405 lockup latches; the shift simulation passes on the final layout (312 s) | `tests/scan_shift.sh`, layout-9 |
| static IR drop | within 3% per rail | 1.07% (7.5 mV), with the SRAMs' power as stated (sign-off `ir`) | layout-9 |
| power | -- | 33.79 mW in the bench workload, 22.21 mW of it in the SRAMs (estimates: typical-only SRAM views) | layout-9 |
| routing | no router marker | 0 after iteration 5 of detailed routing (1 h 15 min at 14 threads), 644,854 um; nothing routed after it; sign-off `routing` passes | layout-9 |
| DRC, LVS, antennas | clean | sign-off `drc` and `lvs` pass; the kit has no antenna rules | layout-9 |
| run time | `make signoff` under 5 hours on 14 threads | 2 h 43 min for the whole `make signoff` from an empty build folder, sign-off and own checks included | layout-9, 2ffe1aa |

The runs table and a record of each run are in `runs/`. Known weaknesses:

* Release 1.0's flow does not always repeat to the cell at a fixed thread
  count: layouts 7 and 9 were one layout, layouts 8 and 11 another, and a
  fifth run a third, three layouts in five runs. The cause was
  `optimize_mirroring` run in the session of the repairs (run repeat-1).
  The flow on main legalizes in sessions of its own, and two runs of it from
  empty folders at 14 threads wrote the same files through global route;
  detailed routing and the later stages were not run twice.
* The hold ECO's buffer step still routes, and its routing stopped on
  DRT-1231 in every run that used it (layouts 5, 6 and 7); the cause of the
  lost access points is not found. Layout-7 did not need it, but a layout
  with a hold miss that swaps cannot mend would.
* The hold margins at global route (15 ps at the registers, 22 ps at the
  macros, 42 ps at `u_command_port.command_read_data`) come from one layout's
  routed slack (layout-6). On layout-7 the line-record bank still missed by
  9.90 ps once routed, which the swaps mended, and four endpoints ended
  between 0.4 and 4 ps at FF.
* The clock-leaf step judges only nets with registers on them; inside the
  tree, pins of clock buffers read up to 146 ps of slew at SS on
  global-route parasitics (layout-7), which sign-off does not limit beyond
  Liberty's 320 ps.
* The port registers of `clk_core` lie up to 45.4 ps from their mean at SS
  on the final layout (own report; 40.7 ps in sign-off, which counts from a
  mean of 443.4 ps), over the plan's 30 ps; sign-off's bar is 58.8 ps.
* Late clock-gate subtrees are not made earlier; the balance only delays the
  early ones.
* The timing views are pessimistic where the block takes clock
  reconvergence credit that the top cannot: every output by the 5% spread of
  its reference register's insertion (58 ps at SS), and the register port's
  inputs for hold at FF (`cfg_wdata[1]` -7.3 ps in the FF view, +10.2 ps in
  the netlist). The hand-off SDC carries sign-off's BUFx4 driver on every
  input, and with it every input meets hold at FF in both modes; the
  thinnest are `cfg_wdata[1]` at +0.51 ps in the FF view with that driver
  and `scan_in[5]` at +1.41 ps in `shift` on the netlist, so a driver
  faster than the SDC's must be made up with `-min` delay there
  (integration notes, section Views). A Liberty
  view keeps one clock-to-output table for both checks, so output hold in
  the SS and TT views and output setup in the FF view are optimistic.
  OpenSTA passes no clock through the kit's clock gate with `SE` held at 1,
  so the check reads the gates without that arc's condition, as sign-off
  does, and an integrator using OpenSTA must do the same for the shift SDC.
* The bench asserts the transmit picker's bound as "no other core sends twice",
  not as a total of 127, since the specification gives no start at the ports
  for that count. It prints the worst snoop latency of each run, and the time
  from a request beat to the `own` of its line at the coherent port, since the
  line-buffer write is inside the engine, where the bench does not look.
* `flow/scan_reorder.tcl` and `flow/scan_stitch.tcl` each carry their own
  copies of the small netlist-walking procedures, as do `flow/hold.tcl` and
  `flow/eco_hold.sdc` for their mode handling.

## Release 1.0

Release 1.0 is commit ef2e33a, tagged `v1.0`.

* Signed off by run layout-10: `make signoff THREADS=14` at ef2e33a, which
  began at the setup ECO in a copy of layout-9's build folder (every earlier
  stage kept by its content stamp) and ended in `SIGNOFF PASS`
  (`runs/layout-10.rst`). Layout-9, at 2ffe1aa, ran every stage in one
  `make signoff` from an empty build folder; ef2e33a changes only the setup
  ECO's script, besides two run records.
* `signoff run signoff/mailbox_engine.toml --release` at ef2e33a, on
  layout-10's files, 05:50 to 06:26 with `-j 4`: `SIGNOFF PASS mailbox_engine: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults` (the
  record check compares the figures with `runs/signoff.csv` and passes).
* Hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist with
  and without supplies, SPEF and the SDC of each mode at each corner, built
  by `make handoff` from layout-10's final database and read back by `make
  handoff-check`, which passes (integration notes, section Views).
* Documents for the integrator: the interface specification, the
  integration notes and the rebank note, with its measured latencies, in
  `doc/`.

To build it from a fresh clone: `git checkout v1.0` (ef2e33a), `make test`
(about 7 minutes), then `make signoff THREADS=14`, which took 2 h 43 min on
this machine's 15 cores (layout-9), peaked near 32 GB of memory in detailed
routing and leaves about 5 GB in `build/`; then `make handoff-check`. The
flow's results depend on the thread count, so the figures above are those
of 14 threads. The same commands on main build the flow of section Release
1.1 work instead.

## Release 1.1 work

Main carries these changes since release 1.0, on the same RTL and
testbench:

* Legalization runs in a session of its own at the end of the placement and
  tree stages, which made the flow repeat to the file through global route
  (run repeat-1).
* The clock tree copies each clock gate to groups of at most 64 registers
  within 50 um, gives every gate with more than 4 registers a subtree of its
  own that stops with it, builds the trunk of `BUFx12f` with `BUFx4f`
  leaves, and moves the bank and divider gates on the tree (plan, section
  Clock tree; runs tree-1, tree-2 and tree-4). This is the third tree
  (9e61d91). The second copied the gates to groups of 16 that each copy
  drove itself (runs layout-12 and layout-13), which put every tree buffer
  ahead of a gate, where it runs every cycle.
* `make power-estimate` gives the power in the bench workload on any
  stage's database from an earlier sign-off run's activities, within
  0.03 mW of sign-off on layout-13's final layout (run tree-4).
* The delivered SDC files carry the block's input drivers, so the inputs
  meet hold at FF in both modes with them (run handoff-2).

Runs layout-12 (7bfd5b4), layout-13 (7bb5045) and layout-14 (9e61d91, the
third tree and the flow on main), each one `make signoff THREADS=14` from an
empty folder, ended in `SIGNOFF PASS` with every own check passing
(`runs/layout-12.rst`, `runs/layout-13.rst`, `runs/layout-14.rst`). Against
the aims of the release:

| aim | release 1.0 | layout-12 | layout-13 | layout-14 (third tree) |
|---|---|---|---|---|
| port-register insertion at SS, at most 320 ps | 438.7 ps | 291.5 ps (own report), 288.3 ps (sign-off) | 291.8 ps (sign-off) | 311.4 ps (sign-off) |
| port registers within 30 ps of their mean at SS and FF | -31.4 to +45.4 ps at SS | -30.1 to +27.9 ps at SS, -24.5 to +23.2 ps at FF | 34.0 ps at SS, 27.5 ps at FF at worst (sign-off) | 37.9 ps at SS, 29.3 ps at FF at worst (sign-off) |
| func hold cells at most 4,000, shift under 1,000 | 8,379 and 551 | 6,283 and 977 | 5,247 and 864 | 5,415 (4,289 tree, 1,126 global route) and 661 |
| clock pins at most 60 ps at TT | 45.5 ps | 55.3 ps (sign-off) | 52.0 ps (sign-off) | 35.1 ps (sign-off) |
| placed cells at most 60,000 | 66,229 | 64,854 | 63,777 | 63,865 |
| power outside the SRAMs 10% lower | 11.58 mW | 15.00 mW, 30% higher | 14.92 mW, 29% higher | 10.66 mW, 8.0% lower |
| setup at SS and hold at FF met in sign-off | yes | yes, +2.27 ps and +1.46 ps | yes, +1.15 ps and +4.60 ps | yes, +0.88 ps and +1.83 ps |
| `make signoff` under 5 hours at 14 threads | 2 h 43 min | 1 h 28 min | 1 h 52 min | 3 h 22 min (detailed routing 2 h 9 min) |

In layouts 12 and 13 the clock network takes 8.01 mW against 4.69 mW,
because every tree buffer sits above a gate and never stops (design review,
case R3; run tree-3). The third tree puts most of its buffers behind a gate
again (run tree-4), and layout-14's clock network takes 3.84 mW. Its power
outside the SRAMs is 8.0% under release 1.0's, 0.24 mW short of the aim;
its func hold cells and placed cells miss their aims, the `clk_core` port
registers spread 37.9 ps at SS against the plan's 30 ps, and `clk_cfg`
arrives 63 ps after `clk_core` at SS. Its detailed routing took 2 h 9 min,
likely because the tree builder gave 902 clock nets a double-spacing rule
(design review, case R11; not tested). Layout-14 is the candidate for release 1.1, and `make
handoff-check` passes on its views; it still needs `signoff run --release`
at 9e61d91 and the integration notes; until then release 1.0 stays current.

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
| `make tree-breakdown` | the final layout's clock tree in segments (trunk, gate, subtree), its cells with their power, the slew inside it, and the hold cells of every stage by the endpoint they serve; `TREE_RUN` and `TREE_SIGNOFF` name another run's build and sign-off folders |
| `make scan-shift` | the scan shift simulation through every chain of the final layout (`make scan-shift-self-test` checks it on broken copies) |
| `make coverage` | line and branch coverage of all bench runs |
| `make picture` | the layout picture from the newest database |
| `make handoff`, `make handoff-check` | the views for chip integration, and their read-back by the tools that use them (`make handoff-self-test` checks it on broken views) |
| `make signoff` | every stage from a clean checkout, then `signoff` (recorded in `runs/signoff.csv`) and beside it the project's own checks |

`make test` prints one line per step and closes with `N passed, N failed`.
Threads are pinned with `THREADS` (8 by default).
