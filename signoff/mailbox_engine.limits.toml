# Mailbox engine, flat, ASAP7, revised SRAM release.
kind = "block"
kit = "asap7"

# Ceiling for synthesis: twice the planned 50,000 instances.
cells = 100000

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_256x32 = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks. The divided clock comes first so that it is not bound by the
# entry of its master's source port.
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Coherent port: the agent is across the die.
[[timing.port]]
name = ["coh_*"]
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

# Transport streams.
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# AXI4-Lite, on clk_cfg.
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# Phase of the divided clock, from the clock controller.
[[timing.port]]
name = ["clk_cfg_en"]
modes = ["func"]
input_ns = [0.0, 0.530]

# Scan shift at 10 ns: 40% of the period outside on every port.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads on every port, clocks too.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput of the sustained workload, and the snoop bound over all runs.
[[goal]]
figure = "bench_cycles_per_line"
max = 4.0

[[goal]]
figure = "bench_max_snoop_latency_cycles"
max = 6

# Outline at RTL freeze: 53% starting utilization of the synthesized cells and
# the eleven macros, rounded up to whole row pairs, and a 1.4 to 1 rectangle.
[[goal]]
figure = "die_area_um2"
max = 29850

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.395
max = 1.405
