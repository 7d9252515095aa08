# Second floorplan sketch of the compact derivative (OUTLINE=compact_raised), kept
# for its feasibility record: the outline, feed phase and spares of
# flow/outline_compact.tcl with the export buffer stack raised up the east edge
# above the south band, beside the north band. The exp_* pins take the east
# edge below the stack.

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
# The raised stack stands beside the north band, whose east end keeps 14.9 um
# with the descriptor gap at the core's middle: the band moves 8.1 um (150
# sites) west, leaving 23.54 um at its west end and 12.65 um in front of the
# stack after both halos. The south band keeps the base's 32 um APB gap and
# ends 20.55 um from the core's east edge (19.55 um after its halo).
set desc_gap_shift -8.1
set apb_gap 32.0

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

# Export buffer stack, raised by 40 row pairs (86.4 um): it clears the 84 um
# south band and both halos, its pins stay on M4 tracks, and its top is 0.08 um
# under the core's.
set stack_offset 86.4
