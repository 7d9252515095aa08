# Setup slack of every endpoint of a stage database at SS, one line each in the form of
# sign-off's sta.tsv, for scripts/path_classes.py. Placed wires are estimated.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set layout [setting_from_env LAYOUT ""]
set out_file [setting_from_env SLACK_FILE ""]
# The kit's Liberty counts time in ps; sign-off's file is in ns
set slack_limit [setting_from_env SLACK_LIMIT_PS 150]
if {$layout eq "" || ![file exists $layout] || $out_file eq ""} {
  puts "ERROR: LAYOUT ($layout) and SLACK_FILE must name a database and an output"
  exit 2
}
read_db $layout
read_libraries SS
set_stack_rc
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file

# Worst path to each endpoint under the limit
set lines {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack_limit -sort_by_slack] {
  set slack [expr {[get_property $path_end slack] / 1000.0}]
  lappend lines [format "slack\tmax\tsetup\t0\t%.6f\t%s\t%s" $slack \
    [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
}
if {[llength $lines] == 0} {
  puts "ERROR: no endpoint under $slack_limit ps"
  exit 2
}
set file [open $out_file w]
puts $file [join $lines "\n"]
close $file
puts "[llength $lines] endpoints under $slack_limit ps in $out_file"
