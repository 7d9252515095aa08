# Tree experiment 6: the released settings with the macro clocks aimed at a
# 64 ps lead
source [file join [file dirname [info script]] outline_compact.tcl]
set macro_clock_spread 64
