# What every sign-off configuration shares, both layouts at both speed grades: the
# platform's views, the macros, allowances, inserted scan ports, power workload and
# crossings. Each configuration adds its locked limits, its layout's files
# (signoff/ffe_layout.toml or signoff/ffe_compact_layout.toml) and feed points, its
# design description, the clk period of its modes and its own goals.

[platform]
lef = ["build/stack/tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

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

# Runs of the bench beyond the twelve of the design description: an APB transfer
# set up right after apb_presetn has cut another, with psel dropped and with psel
# kept high into the next setup phase, and power-up with both resets from a random
# start state, with pclk starting late and with both clocks running
[[extra_bench]]
top = "ffe_tb"
files = ["tb/ffe_tb_pkg.sv", "tb/ffe_tb.sv"]
plusargs = ["+test=apb_abandon +seed=13",
  "+test=powerup +seed=14 +pclk_start_ns=100 +verilator+rand+reset+2 +verilator+seed+9",
  "+test=powerup +seed=17 +verilator+rand+reset+2 +verilator+seed+9",
  "+test=apb_cut_setup +seed=19"]

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_req", "u_cdc.cfg_ack_clk", "u_apb.cnt_req", "u_cdc.cnt_ack_clk"]
reason = "four-phase requests and acknowledges of the configuration transfer and the counter read"

[[crossing]]
scheme = "synchroniser"
from = ["apb_presetn"]
reason = "the APB reset pin, which the clk side reads before it answers a request of the pclk side"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_hold", "u_apb.cnt_sel", "u_cdc.cnt_snapshot"]
reason = "held while the request or acknowledge that a synchronizer carries is high"

