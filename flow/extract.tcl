# Extraction of a routed layout, read from its DEF

source [file join [file dirname [info script]] common.tcl]

set def_file [setting_from_env EXTRACT_DEF [file join $final_dir ffe.def]]
set spef_file [setting_from_env EXTRACT_SPEF [file join $final_dir ffe.spef]]
require_file $def_file
read_physical
read_def $def_file

# Via resistance
# The technology LEF gives the cuts none, and the extraction takes each cut
# layer's own value, so they come from the stack's wire script, which has
# the kit's values in kohm per cut.
set tech [ord::get_db_tech]
require_file $stack_dir/setRC_m7.tcl
set file [open $stack_dir/setRC_m7.tcl]
set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $file]]
close $file
if {[llength $cuts] == 0} {
  error "no via resistance in $stack_dir/setRC_m7.tcl"
}
foreach {line layer kohm} $cuts {
  [$tech findLayer $layer] setResistance [expr {$kohm * 1000.0}]
}

require_file $extraction_rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef_file
