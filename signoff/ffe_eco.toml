# Sign-off of Release 1.1: the STALL_COUNT change made in metal only on the spare cells of
# the base layout (make signoff-eco); the base is signed off by signoff/ffe.toml
include = ["signoff/ffe_eco.limits.toml", "signoff/ffe_power.toml"]
design = "build/eco/design.json"

[vars]
final = "build/eco/final"
synth = "build/eco/synth/ffe.v"
base = "build/final"

[files]
synth = "$synth"
def = "$final/ffe.def"
gds = "$final/ffe.gds"

[platform]
lef = ["build/stack/tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# The base's final layout is the start: only metals and vias may change
[frozen]
start = "$base/ffe.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO on the committed base layers"

# The ECO's own targets, from its measured run on the release base: nothing added, removed,
# resized or moved, and the six nets that the router rewired (five touched, one moved beside
# them; a first run on the base with the 10 ps hold margin rewired seven)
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
max = 6

[[mode]]
name = "func"
sdc = ["constraints/ffe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffe_shift.sdc"]

# Macro views: the kit's LEF and GDS, Liberty derived without power groups (the stated SRAM
# power stands alone), and our own behavioural models
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "build/views/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "the interface ignores the byte-address bits below the word and the descriptor's reserved bits"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the chains stitched by location after placement and re-stitched by clock leaf after the tree"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_req", "u_cdc.cfg_ack_clk", "u_apb.cnt_req", "u_cdc.cnt_ack_clk"]
reason = "four-phase requests and acknowledges of the configuration transfer and the counter read"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_hold", "u_apb.cnt_sel", "u_cdc.cnt_snapshot"]
reason = "held while the request or acknowledge that a synchronizer carries is high"
