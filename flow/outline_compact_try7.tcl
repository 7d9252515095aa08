# Tree experiment 7: experiment 6 with macro taps one level up only
source [file join [file dirname [info script]] outline_compact_try6.tcl]
set macro_tap_levels 1
