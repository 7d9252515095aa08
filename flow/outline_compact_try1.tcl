# Tree experiment 1 on Release 1.4's compact placement: place groups parted
# by region, the rest of the tree step as Release 1.4 had it (run with
# HOLD_TOUCHUP= so that the finish follows the hold repair)
source [file join [file dirname [info script]] outline_compact.tcl]
set copy_sizes_restored {}
set port_tap_levels 2
set leaf_resize_cells {}
set macro_clock_spread 64
set hold_repair_setup_margin 22
