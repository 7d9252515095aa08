# Layout settings for ffe on ASAP7

# Paths and run
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set build_dir [file normalize [setting_from_env BUILD_DIR $repo_dir/build/pnr]]
set netlist_file [setting_from_env NETLIST $repo_dir/build/synth/ffe.v]
set stack_dir [setting_from_env STACK_DIR $repo_dir/build/stack]
set tech_lef [setting_from_env TECH_LEF $stack_dir/tech_m7.lef]
set views_dir [setting_from_env VIEWS_DIR $repo_dir/build/views]
set sdc_file [setting_from_env SDC_FILE $repo_dir/constraints/ffe_func.sdc]
set design_top ffe
set thread_count [setting_from_env THREADS 4]

# Libraries
set cell_flavors {L R SL}
set cell_lefs {}
foreach flavor $cell_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_cells {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set macro_lefs {}
foreach cell $macro_cells {
  lappend macro_lefs $platform_dir/lef/$cell.lef
}
set timing_corner SS

# Floorplan
# The outline is fixed at RTL freeze (plan, Floorplan): the frozen netlist's
# 5,612.4 um2 of cells and 26,217.0 um2 of macros at 52% utilization and 4:3
# give a core of 99 x 2.16 um by 5,301 sites, 286.254 x 213.840 um, and a die
# of 292.086 x 218.160 um. The floorplan stops if the netlist no longer fits
# the core at the plan's utilization.
set core_width 286.254
set core_height 213.840
set core_utilization 0.52
set core_utilization_max 0.53
set core_aspect [expr {4.0 / 3.0}]
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
# Core height is a multiple of 2.16 um (8 rows, 45 M4 tracks), so the north
# band's macro pins land on M4 tracks when the macros touch the top edge.
set core_height_step 2.160
# Die margins of 54 sites and 8 rows keep the die at 4:3 as well.
set core_margin_x 2.916
set core_margin_y 2.160

# Macro bands
# Bank 0 fills the north band and bank 1 the south band, both 84 um tall. A
# band holds the bank's two groups of vector macros, one for each half of the
# rows, each v0 (FN) | channel | v1 (N) v2 (FN) | channel | v3 (N), 2 x 45.44
# = 90.88 um, and a column of its two state macros (16.72 um), 198.48 um in
# all. The lower group lies west of the band's pin gap, and the state column,
# pins facing the gap, and the upper group east of it. The centre band between
# the bands is 214 - 2 x 84 = 46 um tall.
set pin_channel 12.0
# North band: the descriptor gap is centred on the core, so the ingress sits
# midway between the banks. On the 286.254 um core that leaves 42 um of the band
# at its west end and 25 um at its east end, in front of the exp_* pins.
set desc_gap 20.0
# Shift of the descriptor gap east of the core's middle
set desc_gap_shift 0.0
# Shift of the north band's lower group west of its place beside the
# descriptor gap: the gap between the group and the state column widens by as
# much, while the gap's pins keep their span. The band's west end keeps the
# rest, at least band_room_min.
set north_lower_shift 0.0
# South band, from the west: clock gap, lower group, APB gap, state column and
# upper group, 14 + 90.88 + 32 + 107.6 = 244.5 um. The 32.6 um left in front
# of the buffer stack keeps its west-facing pins open to the export logic.
# The 118 pins of the APB gap (pclk, apb_*, scan_*) take 11.3 um at two M5
# tracks apiece, and the rest of the gap is room for their wires and logic.
set clock_gap 14.0
set apb_gap 32.0
# Room left beside a band for logic must be at least a pin channel wide.
set band_room_min 12.0
# Export buffers are 28 um tall and stacked on 28.08 um (585 M4 tracks) at
# the southeast corner, so the pins of each stay on track. The 0.08 um between
# them clears the 0.072 um that M4 keeps from a wide shape, which each macro's
# full-height M4 obstruction is. The stack reaches 112.2 um up, into the
# centre band.
set buffer_pitch 28.08
# The stack's lowest macro stands this far above the core's south edge; the
# exp_* pins take the east edge above the stack, or below it when it is raised.
set stack_offset 0.0
# The two state macros of a column stand two M4 tracks apart. Abutting, the
# lowest pin of the upper one (rd_out[0], 0.048 um above its edge) sat closer
# to the lower one's obstruction than the 0.072 um of wide-metal spacing. The
# column reaches this far out of its band, into the centre band.
set state_gap 0.096
# Keep-out around every macro; tapcell cuts rows this far from them.
set macro_halo 1.0
# Soft placement blockage along each macro pin edge. Global placement leaves
# it for hold buffers (about five per macro input), and the middle 4 um of a
# channel stays open for the macros' data registers.
set pin_keep 3.0

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_margin 1.0
# Pins of a released outline are placed as the chip took them: the signal pins
# of this reference (written by scripts/check_interface.py), with no pin placement.
# Empty places the pins afresh within their edge spans. The base layout takes
# Release 1.3's pins: placed afresh on the netlist of the reset fix, 419 of them
# moved along their edges.
set pin_reference signoff/ffe_interface.json

# Taps, at the kit's distance
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing layers
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set clock_layer_max M7

# Power grid
# Rails on M1 and M2 follow the rows, and M5 straps at the platform's pitch
# cross the macros' M4 supply stripes. The chip feeds each rail at M7 points
# on a 30 um grid, so the M7 straps sit on it: VDD at core x0 + feed_offset_vdd
# + k x 30 um, VSS at core x0 + feed_offset_vss + k x 30 um, 15 um east of them.
set feed_pitch 30.0
set feed_offset_vdd 30.0
set feed_offset_vss 15.0
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
# M6 pairs every 10.8 um at 0.544 um take 12% of M6's tracks and M7 straps
# every 15 um 5% of M7's, 8.4% together, against the 15% that leaves room for
# the gather on M6. At 0.288 um the buffer stack, 12 um east of the last VDD
# feed column, dropped 3.03% against the 3% limit; at 0.544 um, 2.26%.
set m6_width 0.544
set m6_pitch 10.8
set m7_width 0.544
# More M7 straps over the export buffers (8.36 um wide), the densest load on
# the grid: one every 2.09 um, two a net across the stack
set m7_stack_step 2.09
set m7_stack_width 0.544
# V6 cuts on a pitch of 0.34 um in x and 0.08 um in y; pdngen's own arrays
# break the deck's V6 spacing (V6.S).
set v6_cut_pitch {0.34 0.08}
set strap_track_limit 0.15

# Scan
set scan_chains_clk 16
set scan_chain_pclk_index 16
set scan_enable_port scan_en
# The stitch builds the scan_en tree at 44 SE pins a net at most; repair after
# the tree may merge some of its nets (66 seen with the store gates), so the
# check stops only where the tree is lost
set scan_enable_fanout_limit 96
set scan_enable_buffer BUFx4_ASAP7_75t_R
# The descriptor data inputs reach the ingress registers through one gate,
# about 25 ps at FF, and hold there needs about 45 ps (the two clock paths'
# derates, 8 ps of uncertainty and the flop's hold). Hold repair padded them
# at the register inputs, which desc_valid shares, and took the setup slack
# of desc_valid at 833 ps. Their port buffers are delay cells instead, on the
# branch that has some 250 ps of setup slack.
set slow_port_buffer HB2xp67_ASAP7_75t_R
set slow_ports {desc_data*}
# Inputs that the constraints bound by set_max_delay alone, with no input
# delay: the timer's setup check lists them and the synchronizer inputs that
# they reach, and these count as constrained where such a bound holds
set asynchronous_inputs {apb_presetn}
# Synchronizer flops (ffe_sync instances, u_sync*, the reset capture pairs)
# are matched by name and kept away from chain ends.
set sync_pattern {(?i)sync}

# Placement
# The platform's list: no fractional drives, and scan flops and clock gates
# only where the flow or the RTL puts them
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
# At 0.5, with the middle of each channel open, the top 5% of horizontal
# routing demand came to 1.02 of capacity, against 1.07 at 0.6 with the
# channels closed, for about the same slack.
set place_density 0.50
set scan_out_buffer BUFx2_ASAP7_75t_R

# Spare cells
# A cluster of each type on a regular grid of at most spare_pitch, moved off
# the macros into the channels, plus one beside each interface's port
# buffers; clusters are added until every point of the core has one within
# spare_reach (plan, Spare cells). The tie cell comes first.
set spare_cells {TIELOx1_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R AO21x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R
  BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R SDFHx1_ASAP7_75t_L}
set spare_pitch 40.0
set spare_reach 40.0
# Two grid points moved into the same channel within this distance of each
# other keep one cluster (plan, Spare cells)
set spare_drop_distance 10.0
# The hand-off promises this many clusters on every outline; a smaller core
# that needs fewer for its reach gets the rest at its worst-covered points
set spare_clusters_min 48
# Clear of a macro's halo and pin keep, and of the core's edge
set spare_clearance 4.0
set spare_edge_clearance 1.0
set spare_interfaces {desc exp apb}
set spare_pattern {^spare_}

# Timing report
set worst_path_count 20
set worst_endpoint_count 10

# Clock tree
# Repair and reports after the tree time both corners, the slow one first.
set timing_corners {SS FF}
# The platform's clock wire values are 51 ohm/um against M5's 19, where the
# trunk will run.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_tree_skew 60
set clock_ndr clock_double_space
# Registers behind a clock gate are split into groups of this size by
# place, each with its own copy of the gate, sized to drive the group.
set clock_gate_group 28
# With 1, a gate's registers are first parted by floorplan region (the centre
# band, or the room between two macros of a band), and only then into place
# groups, so that no group reaches round a macro.
set clock_gate_regions 0
# A region holding fewer of a gate's registers than this gives them to the
# gate's nearest group
set clock_gate_region_min 1
# Copies that the tree builder sized down to one of these take the copy size
# back after the tree
set copy_sizes_restored {}
# The copies are SLVT like the tree's buffers: a copy is the last stage of
# every gated register's clock path (39 ps into 28 registers in RVT at SS).
set clock_gate_copy_cell ICGx8DC_ASAP7_75t_SL
set clock_gate_cells {ICGx*_ASAP7_75t_SL}
# A macro's clock pin loads its gate with 25 fF, so the gate's own clock pin
# lies far ahead of the registers. In SLVT the spread of clock arrivals,
# gates included, fell from 116 to 108 ps at the slow corner.
set macro_gate_cell ICGx8DC_ASAP7_75t_SL
# A macro's clock may come up to this much before the latest register clock
# at the slow corner, 8 ps inside the 80 ps skew limit for the routes to come
set macro_clock_spread 64
# A macro gate's tap buffer is placed at most this many levels of the tree
# above the gate's own buffer
set macro_tap_levels 2
# A tap may leave the latest register at most this much later than the tree
# left it, in ps; empty leaves that unjudged
set macro_tap_lateness {}
set macro_tap_buffer BUFx12f_ASAP7_75t_SL
# Port budgets count from the mean register clock, so a leaf of port
# registers further than this from it at either corner takes a tap higher in
# the tree, up to port_tap_levels above its own buffer
set port_registers {u_ingress.* u_export.out_* u_export.done_q* rst_sync*}
set port_register_window 8
set port_tap_levels 2
# A leaf outside the window may first take one of these sizes for its own
# buffer; with leaf_balance_all, every leaf of registers is judged so, not
# only those of port registers
set leaf_resize_cells {}
set leaf_balance_all 0
# With leaf_balance_all, a gate copy's leaf may take one of these sizes
set copy_resize_cells {}
# A clock cell (tree buffer, tap or gate copy) further than this along its
# row from the nearest via column of either rail moves beside one; empty
# leaves the tree's places as built
set clock_cell_via_reach {}
# Setup slack kept in hand at the tree for the wires to come: with none, the
# worst path lost 78 ps on global routes and missed by 36 ps.
set setup_margin 30
# Hold is repaired once, on the routed layout extracted as sign-off does
# (route_eco). Sign-off should find 10 ps in hand at FF, for flat timing at
# the chip. On the same parasitics the layout tool's timer reads the SRAM
# inputs up to 0.9 ps better than sign-off's, so the repair aims at 11.
set hold_margin 11
# Ends still under hold_margin at FF on the routed layout's extraction take
# one delay cell each, where setup at SS keeps this much (flow/route_touchup.tcl,
# run where the outline asks for it)
set touchup_setup_floor 60
set touchup_cell HB1xp67_ASAP7_75t_R
set touchup_net_loads 4
# Hold repair keeps this much setup slack at SS where it pads
set hold_repair_setup_margin 22
set hold_cells {HB*_ASAP7_75t_*}
# Slew and load repair after the tree keeps a tenth of each limit in hand
# for the routes to come.
set repair_slew_margin 10
set repair_cap_margin 10

# Finish
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires. Each flavor's gaps take fillers of that flavor.
set filler_cells {}
foreach flavor $cell_flavors {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set extraction_rules $platform_dir/rcx_patterns.rules
# Liberty's slew and load limits are checked at each of these
set limit_corners {SS TT FF}
set final_dir [file normalize [setting_from_env FINAL_DIR $repo_dir/build/final]]

# Outline
# The settings above are the base layout's (Release 1.3). A derivative on
# another outline is selected by OUTLINE and overrides them from its own file,
# flow/outline_NAME.tcl; its layout has a build folder of its own.
set outline [setting_from_env OUTLINE base]
if {$outline ne "base"} {
  set outline_file [file join $flow_dir outline_$outline.tcl]
  if {![file exists $outline_file]} {
    error "no settings for outline $outline ($outline_file)"
  }
  source $outline_file
}
