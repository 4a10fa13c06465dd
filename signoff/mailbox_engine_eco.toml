# Sign-off of a metal-only ECO on the mailbox engine (flow/eco_metal.tcl)
# The main configuration comes whole, limits included; -D flow_out names the
# ECO's folder and -D eco_base the routed base that it started from.
include = "signoff/mailbox_engine.toml"

[vars]
eco_base = "build/mailbox_engine"

[frozen]
start = "$eco_base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change on spare cells: every cell, fill and tap stays where the base has it, the block's pins and outline are the integration's, the clock tree is not an ECO's to touch, and the power mesh on M8 and M9 with its V7 and V8 cuts carries no signal"

# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
