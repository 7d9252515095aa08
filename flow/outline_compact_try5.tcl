# Tree experiment 5: the released settings, with regions of under five of a
# gate's registers given to its nearest group and every leaf of ungated
# registers resized toward the mean (run with HOLD_TOUCHUP=)
source [file join [file dirname [info script]] outline_compact.tcl]
set clock_gate_region_min 5
set leaf_balance_all 1
