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

# Clock tree
# In Release 1.4, a gate's place groups were cut by position alone, and in
# the 30.7 um centre band and the 12 um pin channels 95 of 306 groups took
# registers on both sides of a macro: the tree builder then hung 207 buffers
# below the copies (86 in the base) and the latest register came 314.8 ps
# after the clock. Parting each gate's registers by region first leaves no
# group round a macro, 18 buffers below the copies and 290.3 ps.
set clock_gate_regions 1
# The builder sized the copies of one to three registers down to ICGx1, the
# latest sinks of all (296.1 ps against 266.4 ps mean)
set copy_sizes_restored {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL}
# The export registers' leaves came on BUFx4 up to 24 ps after the mean, and
# tap buffers for 48 of them loaded the nets above enough to delay all the
# registers below by up to 20 ps. The leaf buffer takes another size instead.
set port_tap_levels 0
set leaf_resize_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Clock cells beside the grid's via columns
# A pin channel has one column of M2 to M5 via stacks, at its centre: the M5
# pairs at the channel's edges lie in the macros' halos and take no stacks.
# The leaf buffer clkbuf_leaf_4_clk and two macro gate taps sat together at
# the west end of channel 4's rows, 4.3 um of 18 nm rail from that column,
# and set the drop on both rails (2.66% and 2.49% at 833 ps); beside the
# column the VSS drop fell to 1.39% and the export buffers set VDD. The
# centre band's cells lie at most 2.7 um from a column.
set clock_cell_via_reach 3.0

# Macro clocks: the tree step aims them 56 ps ahead of the latest register.
# Run 2 of the tree record ended 22 ps further ahead than the 64 ps aimed at
# (86.1 ps of skew), and with this tree a 64 ps lead hung tap buffers on the
# nets above the registers and made the latest sink 18 ps later (308.6 ps).
set macro_clock_spread 56
# On the netlist with the clk side's copy of apb_presetn the taps took 21 of
# the 28 gates, six to eight of them onto single level-3 trunk nets
# (clknet_3_2__f 8 taps, clknet_3_3__f 6 and 54 fF against some 32 fF
# without), and the latest sink moved from 301.2 ps before the taps to 306.6
# ps after, and 306.9 ps routed, over the 300 ps target. A tap may no longer
# delay the latest register.
set macro_tap_lateness 0.0

# Hold repair
# Hold cells on the exp_ready paths into the output stage took setup to
# 33.2 ps; the repair keeps 42 ps of setup, 2 ps above the job's 40 ps
set hold_repair_setup_margin 42
