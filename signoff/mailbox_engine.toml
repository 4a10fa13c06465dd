# Sign-off configuration of the mailbox engine, one flat level.
include = "signoff/mailbox_engine.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder; -D flow_out=FOLDER judges a trial build
[vars]
flow_out = "build/mailbox_engine"

[files]
synth = "$flow_out/1_synth.v"
odb = "$flow_out/6_final.odb"
gds = "$flow_out/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with the project's own models: the kit's OR each write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pin and pass a two-stage synchronizer in their own domain"

# Stream framing
[[allow]]
what = "constant_output"
names = ["tx_tkeep", "tx_tlast"]
reason = "the transmit stream always carries one whole line per beat"

# Inputs that the engine does not need
[[allow]]
what = "unread_input"
names = ["rx_tlast", "cfg_awaddr[1]", "cfg_awaddr[0]", "cfg_araddr[1]", "cfg_araddr[0]"]
reason = "every beat is a whole packet, so rx_tlast carries nothing; registers are word aligned"

# Scan ports in functional mode
# The chains are stitched in the layout, so scan_out follows a working flop
# in func too. Both keep the 40% outside that the tester has in shift mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4704]
output_ns = [0.0, 0.4704]

# Outline at RTL freeze, from the floorplan of commit 53e01eb
[[goal]]
figure = "die_width_um"
max = 203.148

[[goal]]
figure = "die_height_um"
max = 146.34

# Coverage exclusions
[[coverage.exclude]]
module = "command_port"
text = ["if (connection_grant) begin", "if (record_grant) begin"]
reason = "both tables give a command the port in the cycle it asks, ahead of every other user, so a command step never waits for its grant"
