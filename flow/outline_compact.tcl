# Layout settings of the compact derivative: Release 1.3's netlist on the chip's
# smaller outline, each engine's place of at most 55,000 um2, 4:3, long side
# east-west. Read after flow/settings.tcl (OUTLINE=compact); what is not set
# here is the base layout's.

# Floorplan
# The chip's outline takes the place of the 52% starting utilization: the
# widest core within the area at 4:3 with the base's die margins is 4,908
# sites by 92 row pairs, 265.032 x 198.720 um, and the die 270.864 x 203.040
# um (54,995.8 um2). The frozen netlist fills 59.4% of it, 59.6% with the
# spares, so the fit stop of the floorplan, spares and floorplan check is 61%.
set core_width 265.032
set core_height 198.720
set core_utilization {}
set core_utilization_max 0.61
# Centre band: 198.72 - 2 x 84 = 30.72 um. South band, from the west: clock
# gap, lower group, APB gap, state column and upper group, 14 + 90.88 + 24 +
# 107.6 = 236.48 um. The buffer stack (8.36 um) then leaves 20.19 um, 18.19
# um after both halos, in front of its west-facing pins; with the base's 32 um
# APB gap it would leave 10.19 um, under the 12 um room stop. At 20 um the gap
# column routed at 65% mean usage against 54% at 32 um, and the clock nets of
# bank 1's gate copies there detoured to three times their span; 24 um is the
# widest gap that keeps 18 um in front of the stack. The 118 pins of the gap
# take 11.3 um at two M5 tracks apiece.
set apb_gap 24.0

# Pins as Release 1.4 gave them to the chip
set pin_reference signoff/ffe_compact_interface.json

# Power grid
# Feed phase agreed with the chip floorplan: VDD at core x0 + 8.8 + k x 30 um
# and VSS at core x0 + 23.8 + k x 30 um, so the buffer stack (x0 + 256.67 to
# x0 + 265.03) lies 12.05 um from its VDD column (x0 + 248.8), as in the base
# layout, with a VSS column (x0 + 263.8) over it. With the base's phase (VDD at
# x0 + 30 k) the stack would lie 20.9 um from VDD with no VSS column over it.
set feed_offset_vdd 8.8
set feed_offset_vss 23.8

# Spare cells
# The plan's 8 x 6 grid of cluster centres over the smaller core (33.1 x 33.1
# um pitch); the 40 um reach is unchanged.
set spare_pitch 34.0
