# Tree experiment 2: experiment 1 without the port leaves' tap buffers
source [file join [file dirname [info script]] outline_compact_try1.tcl]
set port_tap_levels 0
