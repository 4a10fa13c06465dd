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

The picture shows the final layout of run layout-17 (release 1.2) with its fill left out
(`make picture`): the eight line-buffer banks
in four facing pairs across the middle, the connection and line-record banks in
the south-west corner, the coherent port (red pins) on the north edge, the
streams (blue) on the south edge and the register port, clocks and scan (green)
on the west edge. Cells are coloured by unit (tracker red, coherent port orange,
streams cyan, line buffer green, unnamed repair and logic cells grey), and each
spare-cell cluster is drawn as a black box.

## Status

The design is **signed off**. Release 1.2 (commit b69aedd, tag `v1.2`) is
the current hand-off (section Release 1.2). It repairs four faults of the
RTL against the interface specification that releases 1.0 and 1.1 carry
(design review, section Verification from the documents, cases V1 to V4;
the serious one lets a connection write or invalidate that races a request
on its connection be answered OKAY while the request takes the old entry),
and it has spare cells in its base layers for metal-only changes. Release
1.1 (2031ca8, tag `v1.1`) and release 1.0 (ef2e33a, tag `v1.0`) have the
RTL of 2bb10e4 and should not be built for new work.

* Run layout-17, one `make signoff THREADS=14` at be5eb94 from an empty
  build folder in a fresh clone, ended in `SIGNOFF PASS` (28 groups passed;
  frozen, antenna, rebuilt, levels, faults and record not applicable) in
  3 h 48 min. Its scan trace counted the 80 unused spare flops as
  registers that are not scan flops; the check was corrected at 07086a8,
  and `make own-checks layout-checks` at that commit, on the run's files,
  passed (`runs/layout-17.rst`). It wrote `runs/signoff.csv`.
* `signoff run signoff/mailbox_engine.toml --release` at b69aedd on
  layout-17's files, with the testbench's new tests, ended in `SIGNOFF
  PASS` (29 passed), and `make handoff-check` passes on its views (section
  Release 1.2).
* The testbench after the release (commit 88b033d) has two more tests,
  written from the interface specification, section Reset and start-up:
  `counters_reset` makes every counter non-zero and holds a beat as
  `rst_core_n` falls, and every counter must then read 0; `command_reset`
  cuts table commands with `rst_cfg_n` in every cycle from 4 before their
  write handshake to 20 after it, and the table must read back as before
  the command or as after it. Each fails on a one-line change of the RTL
  that the earlier bench passed (run bench-4; design review, cases V6 and
  V7). The RTL is unchanged.
* Run layout-18 built release 1.2's flow again from an empty build folder
  at 14 threads, and every stage file through `6_final.odb` has
  layout-17's MD5. On its files, with the testbench of c5c7d11 (the two
  tests above), `make signoff THREADS=14` ended in `SIGNOFF PASS` (28
  passed, every own check passing) and `signoff run --release` in
  `SIGNOFF PASS` (29 passed); every bench run passes on the synthesized
  and the final netlist. The figures are layout-17's.
* Not yet shown: that the GDS repeats to the file. It carries the time at
  which it was written, so two builds differ there (run layout-18). A
  metal-only change on this base does not yet route: the rehearsal's
  routing stopped on DRT-1231 (run eco-metal-2), so the spare cells cannot
  yet be used in metal alone (section Release 1.2).

The table gives the specification's targets for the three releases.
Release 1.0's figures are those of run layout-9 at 2ffe1aa (layout-10 at
ef2e33a gave the same after three swaps), release 1.1's those of run
layout-15 at 2031ca8 and release 1.2's those of run layout-17 at be5eb94.

| target | specification | release 1.0 (layout-9) | release 1.1 (layout-15) | release 1.2 (layout-17) |
|---|---|---|---|---|
| standard cells | about 50,000 | 50,873 after synthesis (sign-off), 45,736 without buffers and ties; 66,229 placed cells | 50,873 after synthesis, 45,736 without buffers and ties; 63,865 placed cells (sign-off's count) | 51,579 after synthesis (repaired RTL); 64,323 placed cells, 966 of them spares |
| SRAM macros | 11, no 256x128 | 11, no 256x128 (`make check-no256x128` on the netlist and the final layout) | the same | the same |
| clk_core | 850 MHz (1,176 ps) at SS, 5% OCV, 35 ps uncertainty | met: +2.17 ps setup at SS (sign-off), +128.3 ps at TT, +194.8 ps at FF | met: +0.88 ps at SS (sign-off), +150.6 ps at TT, +210.0 ps at FF | met: +8.38 ps at SS (sign-off), +159.9 ps at TT, +220.0 ps at FF |
| hold | no violation in either mode | met at every corner: func +2.15 ps, shift +0.42 ps at FF (sign-off) | met at every corner: func +2.25 ps, shift +1.83 ps at FF (sign-off) | met at every corner: +1.32 ps at FF in both modes (sign-off) |
| clock slew | 60 ps at clock pins at TT | 45.5 ps (sign-off) | 35.1 ps at register clock pins (sign-off); inside the tree up to 97.5 ps at TT (below) | 33.6 ps at register clock pins (sign-off); inside the tree not measured |
| port-register skew | 30 ps about the mean in the plan; sign-off's bar 5% of the period (58.8 ps) | sign-off 40.7 ps at SS; own report -31.4 to +45.4 ps about a mean of 438.7 ps at SS | sign-off 37.9 ps at SS, 29.3 ps at FF; own report -28.8 to +34.9 ps about a mean of 314.4 ps at SS, -21.0 to +26.4 ps about 185.8 ps at FF; the plan's 30 ps is missed at SS | sign-off 32.8 ps at SS about a mean of 310.4 ps, 25.4 ps at FF; the plan's 30 ps is missed at SS |
| outline | 1.4 to 1, 53% starting utilization, die at most 29,850 um2 | die 204.606 x 145.800 um (29,832 um2, 1.4033 to 1), 53.00% at the floorplan | the same | the same outline, kept from RTL freeze; 53.17% at the floorplan |
| global route | no overflow | 0, 33.56% of resources, 776,810 um | 0, 32.44% of resources, 748,599 um | 0, 32.14% of resources, 744,395 um |
| picker fairness | bounded wait | a marked line waits for at most 127 other picks; worst seen 120 read-backs and 2,012 cycles (bench-2); in the flood 94 and 475 (slots-1) | the same RTL and bench | the repaired pickers (lowest candidate above the last pick); bound of 127 other picks, order checked in every bench run |
| SLVT share | at most 32% of instances | 720 of 66,229 (1.1%) (`make check-slvt`) | 530 of 63,865 (0.8%) | 552 of 64,323 (0.9%) |
| snoop to data response | at most 6 cycles | 4 cycles, worst over the sign-off bench runs | 4 cycles | 4 cycles |
| sustained rate | at most 4.0 cycles per line | 3.86 (sign-off bench) | 3.86 | 3.86 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (sign-off) | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| coverage | 90% of lines and branches | 100% and 100% (sign-off) | 100% and 100% | 100% and 100% |
| scan | 16 chains, full scan | 16 chains of 933 to 934 flops with 405 lockup latches; the shift simulation passes on the final layout | 16 chains of 933 to 934 flops with 316 lockup latches; the shift simulation passes (194 s) | 16 chains of 933 to 934 flops with 370 lockup latches, 80 unused spare flops outside them; the shift simulation passes (204 s) |
| static IR drop | within 3% per rail | 1.07% (7.5 mV) (sign-off `ir`) | 1.23% (8.6 mV) | 0.86% (6.0 mV) |
| power | -- | 33.79 mW in the bench workload, 22.21 mW of it in the SRAMs, 11.58 mW outside them, 4.69 mW in the clock network (estimates: typical-only SRAM views) | 32.86 mW, 22.21 mW in the SRAMs, 10.66 mW outside them, 3.84 mW in the clock network | 32.70 mW, 22.21 mW in the SRAMs, 10.49 mW outside them, 3.76 mW in the clock network |
| routing | no router marker | 0 after iteration 5 of detailed routing (1 h 15 min at 14 threads), 644,854 um; sign-off `routing` passes | 0 after iteration 7 (2 h 2 min of iterations), 624,727 um; sign-off `routing` passes | 0 markers, 2 h 21 min of detailed routing, 615,873 um; sign-off `routing` passes |
| DRC, LVS, antennas | clean | sign-off `drc` and `lvs` pass; the kit has no antenna rules | the same | the same |
| run time | `make signoff` under 5 hours on 14 threads | 2 h 43 min from an empty build folder, sign-off and own checks included | 3 h 10 min | 3 h 48 min |

The runs table and a record of each run are in `runs/`. Known weaknesses
of release 1.2:

* Aims that it misses (section Release 1.2): 4,484 func hold cells where
  4,000 was asked, 63,357 placed cells other than spares where 60,000 was
  asked, 10.49 mW outside the SRAMs where 10.42 mW was asked, and the port
  registers' spread at SS (32.8 ps in sign-off) over the plan's 30 ps.
* A spare flop that a metal-only change uses is on no scan chain, so the
  scan check fails on that layout (its self-test case `spare_used`).
* The clock-leaf step judges only nets with registers on them. Inside
  release 1.1's tree, which release 1.2 builds the same way, 68 clock input
  pins read more than 60 ps at TT on layout-15's final layout
  (40 buffer inputs, 27 gate clock pins and one bank's clock pin), the
  worst 97.5 ps at the clock pins of the register file's table-data gates
  and 96.5 ps at the root buffer's input, at the end of the wire from the
  west-edge pin; at SS 449 pins read more than 60 ps, the worst 125.5 ps
  (`make tree-breakdown`; the counts from a probe of the same database,
  which is not committed). Sign-off limits the register clock pins to
  60 ps at TT, which they meet, and the rest only by Liberty's 320 ps
  (design review, section Release 1.1 work, case R13).
* Detailed routing takes 2 h 21 min (layout-17) against 1 h 15 min in release 1.0,
  most likely because the tree builder gives 902 clock nets a
  double-spacing rule (design review, section Release 1.1 work, case
  R11; not tested).
* Routing a routed layout again stops on DRT-1231: the hold ECO's buffer
  step in layouts 5, 6, 7 and 16, and the metal-only stage on layout-16's
  routed layout (run eco-metal-1), each on pins that no change touched.
  The cause is not found (design review, section Release 1.2 work, case
  R8). Release 1.2 did not need the buffer step, because global route now
  judges hold a second time on a fresh route (case R14), but a metal-only
  change must route, and the rehearsal on release 1.2's final layout
  stopped the same way (run eco-metal-2: 1,478 router violations after two
  passes on a layout that routing had left clean, then DRT-1231 on three
  untouched scan-flop pins).
* The hold margins (4 ps at the tree stage, 10 ps at global route) come
  from release 1.1's routed deltas (run hold-2). On layout-17 the routed
  layout kept +1.32 ps at FF, so the margin left at sign-off is small.
* `clk_cfg`'s registers arrive after `clk_core`'s: at SS its 98 port
  registers have a mean of 396.1 ps and all 299 of 429.4 ps, against
  312.4 ps at `clk_core`'s port registers (`make clock-reports` on
  layout-17).
* Release 1.0's flow did not repeat to the cell at a fixed thread count
  (three layouts in five runs; `optimize_mirroring` in the session of the
  repairs, run repeat-1). Release 1.1's flow legalizes in sessions of its
  own; two runs of it wrote the same files through global route (run
  repeat-1), and layouts 14 and 15 gave the same figures to the last digit
  on two machines. Release 1.2's flow wrote the same stage files,
  `6_final.odb` included, in layouts 17 and 18; their GDS files differ in
  the write time of their headers, and their content was not compared.
* The timing views are pessimistic where the block takes clock
  reconvergence credit that the top cannot: every output by the spread of
  its reference register's insertion (49.3 ps at SS, 55.6 ps on the
  register port), and the register port's inputs for hold at FF (18.0 ps). The hand-off SDC carries
  sign-off's BUFx4 driver on every input, and with it every input meets
  hold at FF in both modes; a driver faster than the SDC's must be made up
  with `-min` delay (integration notes, section Views). A Liberty view
  keeps one clock-to-output table for both checks, so output hold in the
  SS and TT views and output setup in the FF view are optimistic. OpenSTA
  passes no clock through the kit's clock gate with `SE` held at 1, so the
  check reads the gates without that arc's condition, as sign-off does,
  and an integrator using OpenSTA must do the same for the shift SDC.
* The bench asserts the transmit picker's bound as "no other core sends
  twice", not as a total of 127, since the specification gives no start at
  the ports for that count. It prints the worst snoop latency of each run,
  and the time from a request beat to the `own` of its line at the
  coherent port, since the line-buffer write is inside the engine, where
  the bench does not look.
* A record write cut by `rst_cfg_n` never reads the command code again, so
  `command_reset`'s record sweep checks only that the command completes or
  has no effect. `+test=command_reset` alone fails the bench's closing
  check that a data response was measured, since it sends no traffic; the
  bench runs it after `reset_cfg`. The model's handling of a cut command
  assumes that no request beat on the same connection races it, and no test
  makes that race (run bench-4).
* `flow/scan_reorder.tcl` and `flow/scan_stitch.tcl` each carry their own
  copies of the small netlist-walking procedures, as do `flow/hold.tcl` and
  `flow/eco_hold.sdc` for their mode handling, and `flow/eco_metal.tcl`
  repeats the retry rounds of `flow/eco.tcl` (about 20 lines).

## Release 1.2

Release 1.2 is commit b69aedd, tagged `v1.2`.

* Signed off by run layout-17: `make signoff THREADS=14` at be5eb94 from
  an empty build folder in a fresh clone, 23:21:15 to 03:09:08, `SIGNOFF
  PASS` with 28 groups passed. Every own check but the scan trace passed in
  that run; the trace, corrected at 07086a8 to set unused spare flops
  aside, passed with the rest in `make own-checks layout-checks` on the
  same files (`runs/layout-17.rst`).
* `signoff run signoff/mailbox_engine.toml --release` at b69aedd, on
  layout-17's files with the testbench of b69aedd, 03:12 to 03:34 with
  `-j 8`: `SIGNOFF PASS mailbox_engine: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults` (the record check compares the figures
  with `runs/signoff.csv`, which layout-17 wrote).
* Hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist with
  and without supplies, SPEF and the SDC of each mode at each corner, with
  the block's input drivers, built by `make handoff` from layout-17's final
  database and read back by `make handoff-check THREADS=4`, which passes
  (03:19 to 03:32; every input meets hold at FF in both modes with the
  SDC's drivers, worst +2.87 ps at `scan_in[12]` in shift; integration
  notes, section Views).
* Documents for the integrator: the interface specification (which now
  describes the RTL of 69507f2), the integration notes (outline, clocks
  with layout-17's insertion, views, spare cells and metal-only changes)
  and the rebank note, in `doc/`.
* The layout picture above is layout-17's.

To build it from a fresh clone: `git checkout b69aedd` (tag `v1.2` where
tags are kept), `make test`, then `make signoff THREADS=14`, which took
3 h 48 min on this machine's 15 cores (layout-17), 2 h 21 min of it in
detailed routing; then `make handoff-check`. The figures are those of 14
threads.

Changes from release 1.1:

* RTL (commit 69507f2; interface specification, Table commands, Where
  requests meet, Order of read-backs and transmits, Requests): a
  connection write or invalidate is refused while a request beat on its
  connection is between its lookup and its stamp, and no lookup reads the
  connection between the command's check and its write; both round-robin
  pickers keep their last pick, with a second search from core 0 for the
  wrap; a held beat is dropped once its held cycles reach the HOLD_LIMIT in
  force; a record read loads TABLE_DATA0 alone. The testbench has a test
  for each (`table_race`, `readback_order`, `transmit_order`,
  `hold_limit_change`, `record_read`), each failing on the RTL of 2bb10e4,
  and the model checks the pickers' order in every run (design review,
  section Verification from the documents).
* The outline stays the one fixed at RTL freeze; the repaired RTL fills
  its core to 53.17% (plan, section Floorplan).
* Spare cells (plan, section Spare cells): 58 clusters of a base mix of 14
  cells, 22 of them with 7 more where the tracker, the parser and
  correlator, the register file and the credit counters sit, put down after
  global placement by `flow/spares.tcl`, protected by `dont_touch`, with
  each spare flop on its nearest register's clock net and holding its state
  through its own inverter. On layout-17 they are 966 of 64,323 placed cells
  (1.50%) and every cell is within 18.2 um of a complete cluster (`make
  check-spares`, also in CI with its own test).
* A metal-only ECO stage (`make eco-metal`, `flow/eco_metal.tcl`, change
  lists in `tests/cases`, sign-off configuration
  `signoff/mailbox_engine_eco.toml` with a frozen table; integration notes,
  sections Spare cells and Metal-only changes). Its guard refuses six kinds
  of list and is run in CI. Its routing does not yet complete on this
  base (run eco-metal-2).
* Hold margins from release 1.1's own deltas (run hold-2): the tree stage
  at 4 ps and global route at 10 ps, and a second hold session at global
  route on a fresh global route of the first one's database (design
  review, case R14). On layout-17 that session found 187 endpoints under
  the margin (-2.61 ps) that the first session's own route had read at
  +7.50 ps or better, and the routed layout needed no hold buffers.

Aims of the release against release 1.1:

| aim | release 1.1 (layout-15) | layout-16 (cab809f, stopped) | release 1.2 (layout-17) |
|---|---|---|---|
| spare cells, 1 to 2% of placed cells, every cell within 20 um | none | 994 of 63,356 (1.57%), 18.8 um | met: 966 of 64,323 (1.50%), 18.2 um |
| func hold cells at most 4,000 | 5,415 | 4,352 | missed: 4,484 (3,237 tree, 1,247 global route) |
| placed cells other than spares at most 60,000 | 63,865 | 62,362 | missed: 63,357 |
| power outside the SRAMs at most 10.42 mW | 10.66 mW | not signed off | missed: 10.49 mW |
| setup at SS and hold at FF met in sign-off | +0.88 and +1.83 ps | hold missed after routing | met: +8.38 and +1.32 ps |
| `make signoff` under 5 hours at 14 threads | 3 h 10 min | 4 h 41 min, failed | met: 3 h 48 min |
| two runs at the release commit with the same MD5 at every stage | through global route only (repeat-1, release 1.1's flow) | -- | met through `6_final.odb` (layout-18 against layout-17); the GDS differs in its write time |
| a metal-only change on the base through its own sign-off | -- | routing stopped (eco-metal-1) | missed: routing stopped on DRT-1231 (eco-metal-2) |

The cell and power aims are missed for the reasons given for release 1.1,
and the repaired pickers add 888 cells (run wrap-1).

## Release 1.1

Release 1.1 is commit 2031ca8, tagged `v1.1`. Its RTL, that of 2bb10e4, has
the four faults that release 1.2 repairs.

* Signed off by run layout-15: `make signoff THREADS=14` at 2031ca8 from an
  empty build folder in a fresh clone, 00:16:55 to 03:26:37, `SIGNOFF PASS`
  with every own check passing (`runs/layout-15.rst`).
* `signoff run signoff/mailbox_engine.toml --release` at 2031ca8, on
  layout-15's files, 03:28 to 03:57 with `-j 4`: `SIGNOFF PASS mailbox_engine: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults` (the record check
  compares the figures with `runs/signoff.csv`, which layout-15 wrote).
* Hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist with
  and without supplies, SPEF and the SDC of each mode at each corner, with
  the block's input drivers, built by `make handoff` from layout-15's final
  database and read back by `make handoff-check THREADS=4`, which passes
  (03:28 to 03:40; integration notes, section Views).
* Documents for the integrator: the interface specification, the
  integration notes (outline, clocks with layout-15's insertion, views) and
  the rebank note with layout-15's bank paths, in `doc/`.
* The layout picture above is layout-15's.

To build it from a fresh clone: `git checkout 2031ca8` (tag `v1.1` where
tags are kept), `make test`, then `make signoff THREADS=14`, which took
3 h 10 min on this machine's 15 cores (layout-15) and peaked at 30.4 GB of
memory in detailed routing; then `make handoff-check`. The figures are
those of 14 threads.

Changes from release 1.0, on the same RTL and testbench:

* Legalization runs in a session of its own at the end of the placement and
  tree stages, which made the flow repeat to the file through global route
  (run repeat-1; design review, section Release 1.1 work, case R1).
* The clock tree copies each clock gate to groups of at most 64 registers
  within 50 um, gives every gate with more than 4 registers a subtree of its
  own that stops with it, builds the trunk of `BUFx12f` with `BUFx4f`
  leaves and no dummy loads, balances early gates with `BUFx2`, and moves
  the bank and divider gates on the tree (plan, section Clock tree; runs
  tree-1 to tree-4). This is the third tree tried; the second (runs
  layout-12 and layout-13) copied the gates to groups of 16 that each copy
  drove itself, which put every tree buffer ahead of a gate, where it runs
  every cycle.
* `make power-estimate` gives the power in the bench workload on any
  stage's database from an earlier sign-off run's activities, within
  0.03 mW of sign-off on layout-13's final layout (run tree-4).
* The delivered SDC files carry the block's input drivers, so the inputs
  meet hold at FF in both modes with them (run handoff-2).

Aims of the release against release 1.0. Layouts 12 and 13 were the second
tree; layouts 14 (9e61d91) and 15 (2031ca8, the release) the third, with
the same figures. Each is one `make signoff THREADS=14` from an empty
folder that ended in `SIGNOFF PASS` with every own check passing.

| aim | release 1.0 | layout-12 | layout-13 | release 1.1 (layouts 14 and 15) |
|---|---|---|---|---|
| port-register insertion at SS, at most 320 ps | 438.7 ps | 291.5 ps (own report), 288.3 ps (sign-off) | 291.8 ps (sign-off) | met: 311.4 ps (sign-off), 314.4 ps (own report) |
| port registers within 30 ps of their mean at SS and FF | -31.4 to +45.4 ps at SS | -30.1 to +27.9 ps at SS, -24.5 to +23.2 ps at FF | 34.0 ps at SS, 27.5 ps at FF at worst (sign-off) | missed at SS: -28.8 to +34.9 ps at SS, -21.0 to +26.4 ps at FF (own report); 37.9 and 29.3 ps (sign-off) |
| banks within the plan's band (about 40 ps before the port registers) | 443.7 ps against 438.7 ps at SS | -- | -- | 278.5 ps against 314.4 ps at SS (35.9 ps before), 158.3 against 185.8 ps at FF |
| func hold cells at most 4,000, shift under 1,000 | 8,379 and 551 | 6,283 and 977 | 5,247 and 864 | func missed: 5,415 (4,289 tree, 1,126 global route); shift met: 661 |
| clock pins at most 60 ps at TT, leaf or internal | 45.5 ps at the registers | 55.3 ps (sign-off) | 52.0 ps (sign-off) | met at the registers, 35.1 ps (sign-off); missed inside the tree: 68 pins over 60 ps, 97.5 ps at worst (96.5 ps at the root's input) |
| internal pins' slew at SS reported | 146 ps at global route (layout-7) | -- | -- | 125.5 ps at the root buffer's input, 122.7 ps at gate clock pins (`make tree-breakdown`) |
| placed cells at most 60,000 | 66,229 | 64,854 | 63,777 | missed: 63,865 |
| power outside the SRAMs 10% lower | 11.58 mW | 15.00 mW, 30% higher | 14.92 mW, 29% higher | missed: 10.66 mW, 8.0% lower |
| setup at SS and hold at FF met in sign-off | yes | yes, +2.27 ps and +1.46 ps | yes, +1.15 ps and +4.60 ps | met: +0.88 ps and +1.83 ps |
| `make signoff` under 5 hours at 14 threads | 2 h 43 min | 1 h 28 min | 1 h 52 min | met: 3 h 22 min (layout-14), 3 h 10 min (layout-15) |
| hand-off inputs meet hold at FF in both modes with the delivered SDC | `scan_in[5]` -0.67 ps func, -3.80 ps shift (ideal edges) | -- | -- | met with the SDC's drivers: worst +6.04 ps (`rx_tdata[378]`, shift) on the netlist, +13.05 ps in the FF view; with ideal edges +5.5 ps in func |

The power, func hold cell and placed cell aims were each missed by three
trees (layouts 12, 13 and 14/15). What limits them: the clock network
still takes 3.84 mW, 2.57 mW of it in the 420 buffers ahead of the gates,
which never stop (1.46 mW of that in the 198 that lead only to free
registers); the func hold cells serve the coherent and stream inputs
(1,748 and 1,703 cells, about three a path), whose margins are still
release 1.0's (above); and of the 63,865 placed cells, 6,076 are hold
cells and 3,178 clock cells (488 of them gates, 353 of those copies). The latest port
register at SS, `u_stream_transmit.tx_tdata[441]` (+34.9 ps), is the one
whose path the plan breaks down in section Clock tree: the leaf that feeds
its gate and the gate's subtree are over their budgets, and the port-skew
step found no leaf for two gates (`runs/layout-15.rst`). The internal clock pins were not an aim of the
three trees; the clock-leaf step judges only nets with registers on them.
Three attempts at them, each judged at global route and not kept: run
clock-slew-2 judged every clock net and mended the nets that a stronger
driver can mend, but not the root's port net or the wire-bound trunk, for
0.16 mW more; run clock-slew-3 added a buffer at the pin and splits inside
the tree, which carried the miss back up to the port's net (158.5 ps at SS)
and cost hold buffers, setup and 0.33 mW; run clock-slew-4 repeated the
nets inside the tree and left 2 nets over 47 ps at SS, but its repeaters
delay half of each net's loads, which took global route's hold cells from
1,126 to 1,840 and power outside the macros up by 0.27 mW. What limits the
aim is the trunk that the tree builder makes, with long wires and its root
far from the pin, and a bank delay buffer (`BUFx2`) that drives a macro's
clock pin.
All figures are from `make tree-breakdown` and `make clock-reports` on
layout-15.

## Release 1.0

Release 1.0 is commit ef2e33a, tagged `v1.0`, with the RTL of 2bb10e4 as
release 1.1.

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

The README, integration notes and rebank note at ef2e33a give release
1.0's figures and weaknesses in full. To build it from a fresh clone: `git
checkout ef2e33a` (tag `v1.0` where tags are kept), `make test`
(about 7 minutes), then `make signoff THREADS=14`, which took 2 h 43 min on
this machine's 15 cores (layout-9), peaked near 32 GB of memory in detailed
routing and leaves about 5 GB in `build/`; then `make handoff-check`. The
flow's results depend on the thread count, so the figures above are those
of 14 threads. The same commands at 2031ca8 (`v1.1`) or on main build
release 1.1 instead.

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
| `make hold-delta` | hold slack at FF on global-route parasitics and once routed, pin by pin, and the routed-less-estimated difference by endpoint kind (`TREE_RUN` names another run's build folder) |
| `make scan-shift` | the scan shift simulation through every chain of the final layout (`make scan-shift-self-test` checks it on broken copies) |
| `make coverage` | line and branch coverage of all bench runs |
| `make picture` | the layout picture from the newest database |
| `make handoff`, `make handoff-check` | the views for chip integration, and their read-back by the tools that use them (`make handoff-self-test` checks it on broken views) |
| `make signoff` | every stage from a clean checkout, then `signoff` (recorded in `runs/signoff.csv`) and beside it the project's own checks |

`make test` prints one line per step and closes with `N passed, N failed`.
Threads are pinned with `THREADS` (8 by default).
