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

![Placed layout](doc/layout.png)

The picture shows the placed design of run place-2: the eight line-buffer banks
in four facing pairs across the middle, the connection and line-record banks in
the south-west corner, the coherent port (red pins) on the north edge, the
streams (blue) on the south edge and the register port, clocks and scan (green)
on the west edge. Cells are coloured by unit (tracker red, coherent port orange,
streams cyan, line buffer green, unnamed repair and logic cells grey).

## Status

The design is **not signed off**. The RTL, testbench, protocol models,
constraints and the flow through placement are in place and run at full size,
and placed timing at the slow corner is within 10 ps of the clock. The clock
tree, routing, GDS, power and IR analysis and the full sign-off run are still
to come, so most targets below are not yet measured.

| target | specification | measured | run, commit |
|---|---|---|---|
| standard cells | about 50,000 | 50,054 after synthesis (36 tracker entries) | tracker-size, d70f33f |
| SRAM macros | 11, no 256x128 | 11, no 256x128 (`make check-no256x128`) | place-2, f44a6ae |
| clk_core | 850 MHz (1,176 ps) at SS, 5% OCV, 35 ps uncertainty | WNS -9.8 ps, TNS -0.019 ns after placement, ideal clocks | place-2, f44a6ae |
| hold | no violation at FF | -4.0 ps at FF with ideal clocks (bank write data), before hold repair | place-2 |
| clk_cfg, scan shift | 425 MHz, 100 MHz | in the SDC; timed only with ideal clocks so far | place-2 |
| outline | 1.4 to 1, 53% starting utilization | 201.9 x 144.2 um core, 52.9% | place-2 |
| SLVT share | at most 32% of instances | 206 of 55,506 (0.4%) | place-2 |
| snoop to data response | at most 6 cycles | 4 cycles, worst over all 12 bench runs | `make test`, 1b7a287 |
| sustained rate | at most 4.0 cycles per line | 3.88 | tracker-size (bench at 36 entries) |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `make test` (signoff `--only mutants`), 1b7a287 |
| scan | 16 chains, full scan | 16 chains of 989 to 990 flops, stitched, not yet simulated | place-2 |
| static IR drop | within 3% per rail | not yet run | |
| DRC, LVS, antennas | clean | not yet run | |

The runs table and a record of each run are in `runs/`. Known weaknesses: the
read-back and transmit pickers take the lowest marked line, so under a sustained
overload a high line can wait without bound; the grant bypass added for timing is
covered by the bench but not by the pipeline model.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file, top `mailbox_engine` |
| `sim/` | simulation models of the SRAM macros and the kit's clock gate |
| `tb/` | self-checking testbench and its reference model |
| `tests/` | the four-state run, the CI driver and test inputs in `tests/cases/` |
| `model/` | Murphi models of the protocol and of the snoop pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `checks/` | the project's own physical checks |
| `signoff/` | sign-off configuration and the locked limits (no pending list yet: no whole sign-off run has been made) |
| `doc/` | design plan, interface specification, design review, protocol models |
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
