# Tree experiment 4: the released tree step, with Release 1.4's hold repair
# (run with HOLD_TOUCHUP=)
source [file join [file dirname [info script]] outline_compact.tcl]
set hold_repair_setup_margin 22
