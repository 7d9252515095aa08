# Room experiment on the compact derivative: its settings, with the north
# band's lower group moved west into the empty west end, as far as the 12 um
# room stop allows. Read after flow/settings.tcl (OUTLINE=compact_room).
source [file join [file dirname [info script]] outline_compact.tcl]
# 31.644 um at the west end less the 12 um stop: 19.602 um (363 sites)
set north_lower_shift 19.602
