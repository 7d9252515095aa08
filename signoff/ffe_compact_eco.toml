# Sign-off of a metal-only change on the compact derivative, 1.2 GHz grade (clk 833 ps; one
# flat level): the patched copy's layout on the spare cells of the compact final layout
# (make eco-signoff OUTLINE=compact). The compact layout itself is signed off by
# signoff/ffe_compact_1g2.toml.
include = ["signoff/ffe_compact_eco.limits.toml", "signoff/ffe_compact_power.toml", "signoff/ffe_block.toml"]
design = "build/compact/eco/design.json"

[vars]
final = "build/compact/eco/final"
synth = "build/compact/eco/synth/ffe.v"
base = "build/compact/final"

[files]
synth = "$synth"
def = "$final/ffe.def"
gds = "$final/ffe.gds"

# The compact final layout is the start: only metals and vias may change
[frozen]
start = "$base/ffe.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO on the committed base layers of the compact layout"

# The constraints read the clk period from CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/ffe_func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/ffe_shift.sdc"]
vars = { CLK_PERIOD_PS = "833" }

# The ECO's own targets, as Release 1.1's: nothing added, removed, resized or moved, and the
# nets rerouted at most as many as the rehearsal's run on the Release 1.4 compact layout
# measured (13 touched, 26 moved beside them by the router). A change states its own count
# from its measured run.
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
max = 39

# The compact layout's own targets at the grade (signoff/ffe_compact_1g2.toml)
# Standard-cell power at the workload: Release 1.2's 22.5 mW scaled by 1.20 / 1.06 GHz
[[goal]]
figure = "stdcell_power_mw"
value = "power_mw - macro_power_mw"
max = 25.5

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
