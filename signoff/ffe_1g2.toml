# Sign-off configuration of the feature engine, 1.2 GHz grade (clk 833 ps; one flat level).
# The same layout as the 1.06 GHz grade's, judged with the grade's locked limits; its
# design description runs the bench, gate simulations, mutants and power at 833 ps.
include = ["signoff/ffe_1g2.limits.toml", "signoff/ffe_power.toml", "signoff/ffe_block.toml", "signoff/ffe_layout.toml"]
design = "design_1g2.json"

# The constraints read the clk period from CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/ffe_func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/ffe_shift.sdc"]
vars = { CLK_PERIOD_PS = "833" }

# Release 1.3's own targets for the grade, beside the specification's
# Standard-cell power at the workload: Release 1.2's 22.5 mW scaled by 1.20 / 1.06 GHz
[[goal]]
figure = "stdcell_power_mw"
value = "power_mw - macro_power_mw"
max = 25.5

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

# Setup at SS in the functional mode: 2.4% of the period, for the chip's flat timing
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
