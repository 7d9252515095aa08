# Agena-FFE feature engine, metal-only changes on the compact derivative at 1.2 GHz: the specification's targets with clk at 833 ps on the chip's smaller outline

kind = "block"
kit = "asap7"
cells = 100000                     # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
# SRAM power for IR, per instance: the stated figures scaled by 1.20 / 1.06 GHz
macro_mw = { fakeram_256x128 = 3.40, fakeram_256x64 = 2.27, fakeregfile_64x64 = 1.70 }

[timing]
max_delay_ns = 0.833               # crossings between clk and pclk: one clk period

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Descriptor ingress, both directions
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Export stream, both directions
[[timing.port]]
name = "exp_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# APB3 on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clk, rst_n and scan ports in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained minimum-size frames over uniform slots
[[goal]]
figure = "bench_desc_per_clk"
min = 0.6

# Outline: the chip floorplan's place for each engine, 4:3 with the long side east-west
[[goal]]
figure = "die_area_um2"
max = 55000
