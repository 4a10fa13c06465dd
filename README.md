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

The picture shows the placed design of run place-1: the eight line-buffer banks
in four facing pairs across the middle, the connection and line-record banks in
the south-west corner, the coherent port (red pins) on the north edge, the
streams (blue) on the south edge and the register port, clocks and scan (green)
on the west edge. Cells are coloured by unit (tracker red, coherent port orange,
streams cyan, line buffer green).

## Status

The design is **not signed off**. The RTL, testbench, protocol models,
constraints and the flow through placement are in place and run at full size.
Placed timing does not meet the clock yet, and the clock tree, routing, GDS and
the full sign-off run are still to come.

| target | specification | measured | run, commit |
|---|---|---|---|
| standard cells | about 50,000 | 48,959 after synthesis | place-1, 011cac2 |
| SRAM macros | 11, no 256x128 | 11, no 256x128 (`make check-no256x128`) | place-1, 011cac2 |
| clk_core | 850 MHz (1,176 ps) at SS, 5% OCV, 35 ps uncertainty | WNS -871 ps after placement | place-1, 011cac2 |
| hold (FF) | no violation | +39 ps at SS before the clock tree; FF not yet run | place-1 |
| outline | 1.4 to 1, 53% starting utilization | 195.8 x 139.9 um core, 52.96% | place-1 |
| SLVT share | at most 32% of instances | 11 of 51,948 (0.02%) | place-1 |
| snoop to data response | at most 6 cycles | 4 cycles, worst over all bench runs | bench-1, 8344dbf |
| sustained rate | at most 4.0 cycles per line | 3.22 | bench-1, 8344dbf |
| scan | 16 chains, full scan | 16 chains of 842 to 843 flops | place-1 |
| static IR drop | within 3% per rail | not yet run | |
| DRC, LVS, antennas | clean | not yet run | |

The runs table and a record of each run are in `runs/`. What is still open stands
in `signoff/pending`.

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
| `signoff/` | sign-off configuration, locked limits and the pending list |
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
| `make test` | the CI test: `signoff run --only lock,design,bench,mutants`, the four-state run, synthesis, floorplan and global placement with their checks, `signoff run --early` on the placed database, and the floorplan, 256x128, SLVT and size checks |
| `make bench` | the testbench through `signoff` |
| `make model` | both Murphi models (outside CI, about three minutes) |
| `make place` | the flow to detailed placement with timing repair |
| `make picture` | the layout picture from the newest placed database |
| `make signoff` | every stage from a clean checkout, then `signoff` and the project's own checks (the stages after placement are not written yet) |

`make test` prints one line per step and closes with `N passed, N failed`.
Threads are pinned with `THREADS` (8 by default).
