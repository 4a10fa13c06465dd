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
reason = "flops are swapped to scan flops after the floorplan, stitched by location after global placement and reordered by clock gate and leaf on the built tree, with lockup latches between gate branches"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pin and pass a two-stage synchronizer in their own domain"

# Response codes
[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the register port answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always low"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches of the scan chains, placed where a chain steps to a later clock-gate branch; each is open while the launching flop's clock is low and feeds only an SI pin"

# Inputs that the engine does not need
[[allow]]
what = "unread_input"
names = ["rx_tlast", "cfg_awaddr[1]", "cfg_awaddr[0]", "cfg_araddr[1]", "cfg_araddr[0]"]
reason = "every beat is a whole packet, so rx_tlast carries nothing; registers are word aligned"

# The request header
# The list is every data bit of bytes 0 to 15 and their keep bits.
[[allow]]
what = "unread_input"
names = [
    "rx_tdata[0]",
    "rx_tdata[1]",
    "rx_tdata[2]",
    "rx_tdata[3]",
    "rx_tdata[4]",
    "rx_tdata[5]",
    "rx_tdata[6]",
    "rx_tdata[7]",
    "rx_tdata[8]",
    "rx_tdata[9]",
    "rx_tdata[10]",
    "rx_tdata[11]",
    "rx_tdata[12]",
    "rx_tdata[13]",
    "rx_tdata[14]",
    "rx_tdata[15]",
    "rx_tdata[16]",
    "rx_tdata[17]",
    "rx_tdata[18]",
    "rx_tdata[19]",
    "rx_tdata[20]",
    "rx_tdata[21]",
    "rx_tdata[22]",
    "rx_tdata[23]",
    "rx_tdata[24]",
    "rx_tdata[25]",
    "rx_tdata[26]",
    "rx_tdata[27]",
    "rx_tdata[28]",
    "rx_tdata[29]",
    "rx_tdata[30]",
    "rx_tdata[31]",
    "rx_tdata[32]",
    "rx_tdata[33]",
    "rx_tdata[34]",
    "rx_tdata[35]",
    "rx_tdata[36]",
    "rx_tdata[37]",
    "rx_tdata[38]",
    "rx_tdata[39]",
    "rx_tdata[40]",
    "rx_tdata[41]",
    "rx_tdata[42]",
    "rx_tdata[43]",
    "rx_tdata[44]",
    "rx_tdata[45]",
    "rx_tdata[46]",
    "rx_tdata[47]",
    "rx_tdata[48]",
    "rx_tdata[49]",
    "rx_tdata[50]",
    "rx_tdata[51]",
    "rx_tdata[52]",
    "rx_tdata[53]",
    "rx_tdata[54]",
    "rx_tdata[55]",
    "rx_tdata[56]",
    "rx_tdata[57]",
    "rx_tdata[58]",
    "rx_tdata[59]",
    "rx_tdata[60]",
    "rx_tdata[61]",
    "rx_tdata[62]",
    "rx_tdata[63]",
    "rx_tdata[64]",
    "rx_tdata[65]",
    "rx_tdata[66]",
    "rx_tdata[67]",
    "rx_tdata[68]",
    "rx_tdata[69]",
    "rx_tdata[70]",
    "rx_tdata[71]",
    "rx_tdata[72]",
    "rx_tdata[73]",
    "rx_tdata[74]",
    "rx_tdata[75]",
    "rx_tdata[76]",
    "rx_tdata[77]",
    "rx_tdata[78]",
    "rx_tdata[79]",
    "rx_tdata[80]",
    "rx_tdata[81]",
    "rx_tdata[82]",
    "rx_tdata[83]",
    "rx_tdata[84]",
    "rx_tdata[85]",
    "rx_tdata[86]",
    "rx_tdata[87]",
    "rx_tdata[88]",
    "rx_tdata[89]",
    "rx_tdata[90]",
    "rx_tdata[91]",
    "rx_tdata[92]",
    "rx_tdata[93]",
    "rx_tdata[94]",
    "rx_tdata[95]",
    "rx_tdata[96]",
    "rx_tdata[97]",
    "rx_tdata[98]",
    "rx_tdata[99]",
    "rx_tdata[100]",
    "rx_tdata[101]",
    "rx_tdata[102]",
    "rx_tdata[103]",
    "rx_tdata[104]",
    "rx_tdata[105]",
    "rx_tdata[106]",
    "rx_tdata[107]",
    "rx_tdata[108]",
    "rx_tdata[109]",
    "rx_tdata[110]",
    "rx_tdata[111]",
    "rx_tdata[112]",
    "rx_tdata[113]",
    "rx_tdata[114]",
    "rx_tdata[115]",
    "rx_tdata[116]",
    "rx_tdata[117]",
    "rx_tdata[118]",
    "rx_tdata[119]",
    "rx_tdata[120]",
    "rx_tdata[121]",
    "rx_tdata[122]",
    "rx_tdata[123]",
    "rx_tdata[124]",
    "rx_tdata[125]",
    "rx_tdata[126]",
    "rx_tdata[127]",
    "rx_tkeep[0]",
    "rx_tkeep[1]",
    "rx_tkeep[2]",
    "rx_tkeep[3]",
    "rx_tkeep[4]",
    "rx_tkeep[5]",
    "rx_tkeep[6]",
    "rx_tkeep[7]",
    "rx_tkeep[8]",
    "rx_tkeep[9]",
    "rx_tkeep[10]",
    "rx_tkeep[11]",
    "rx_tkeep[12]",
    "rx_tkeep[13]",
    "rx_tkeep[14]",
    "rx_tkeep[15]"
]
reason = "bytes 0 to 15 of a request beat are replaced by the header that the engine writes, so their data and keep bits are never read"

# Scan ports in functional mode
# The chains are stitched in the layout, so scan_out follows a working flop
# in func too. Both keep the 40% outside that the tester has in shift mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4704]
output_ns = [0.0, 0.4704]

# Outline of the netlist with the older-first response slots: the die is
# 1.4 to 1, its height whole row pairs and its width whole sites
# (flow/floorplan.tcl)
[[goal]]
figure = "die_width_um"
max = 204.606

[[goal]]
figure = "die_height_um"
max = 145.8

# Coverage exclusions
[[coverage.exclude]]
module = "command_port"
text = ["if (connection_grant) begin", "if (record_grant) begin"]
reason = "both tables give a command the port in the cycle it asks, ahead of every other user, so a command step never waits for its grant"
