# Sign-off configuration of the compact derivative, 1.06 GHz grade (clk 943 ps; one flat level):
# Release 1.3's netlist laid out on the chip's smaller outline (die at most 55,000 um2)
include = ["signoff/ffe_compact.limits.toml", "signoff/ffe_compact_power.toml", "signoff/ffe_block.toml", "signoff/ffe_compact_layout.toml"]
design = "design.json"

# The constraints read the clk period from CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/ffe_func.sdc"]
vars = { CLK_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/ffe_shift.sdc"]
vars = { CLK_PERIOD_PS = "943" }

# Release 1.3's own targets for the grade, beside the specification's (the layout is closed at 833 ps)
[[goal]]
figure = "stdcell_power_mw"
value = "power_mw - macro_power_mw"
max = 22.5

# The standard cells' power by part, recorded beside it
[[goal]]
figure = "stdcell_clock_power_mw"
value = "clock_power_mw"

[[goal]]
figure = "stdcell_sequential_power_mw"
value = "sequential_power_mw"

[[goal]]
figure = "stdcell_combinational_power_mw"
value = "combinational_power_mw"

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
