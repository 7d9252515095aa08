# Tree experiment 9: the released settings without the port leaves' resizing
source [file join [file dirname [info script]] outline_compact.tcl]
set leaf_resize_cells {}
