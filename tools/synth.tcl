# Synthesis of ffe at the slow corner

# Settings, each overridden by a name=value word on the command line
array set setting {
  out build/synth banks 2 threads 4 json design.json views build/views stack build/stack
  sdc constraints/ffe_func.sdc effort medium
}
foreach word $argv {
  if {![regexp {^([a-z]+)=(.*)$} $word -> name value] || ![info exists setting($name)]} {
    error "unknown setting '$word'; known: [lsort [array names setting]]"
  }
  set setting($name) $value
}
set out $setting(out)
file mkdir $out
set_thread_count $setting(threads)

# The top-level string list under a key of a JSON file
proc json_list {path key} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|[\{\}\[\]:,]|[^\s\{\}\[\]:,"]+} $text]
  set depth 0
  set values {}
  set found 0
  for {set index 0} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    if {$found} {
      if {$token eq "\]"} {
        return $values
      }
      if {[string index $token 0] eq "\""} {
        lappend values [string map {\\\\ \\ \\\" \" \\/ /} [string range $token 1 end-1]]
      }
      continue
    }
    switch -- $token {
      "\{" - "\[" { incr depth }
      "\}" - "\]" { incr depth -1 }
      default {
        if {$depth == 1 && $token eq "\"$key\"" && [lindex $tokens $index+1] eq ":"
            && [lindex $tokens $index+2] eq "\["} {
          set found 1
          incr index 2
        }
      }
    }
  }
  if {$found} {
    error "$path: the list under \"$key\" is not closed"
  }
  return {}
}

# Sources
if {[info exists env(FFE_RTL_FILES)] && [string trim $env(FFE_RTL_FILES)] ne ""} {
  set rtl_files $env(FFE_RTL_FILES)
  set include_dirs {}
} elseif {[file exists $setting(json)]} {
  set rtl_files [json_list $setting(json) files]
  set include_dirs [json_list $setting(json) inc]
} else {
  error "no sources: $setting(json) is missing and FFE_RTL_FILES is empty"
}
if {![llength $rtl_files]} {
  error "no sources listed under \"files\" in $setting(json)"
}
foreach path $rtl_files {
  if {![file exists $path]} {
    error "missing source $path"
  }
}

# Libraries: LVT first, which gives the flops, then RVT and SLVT; the macros last
set platform $env(FLOW_HOME)/platforms/asap7
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}
set macro_libs {}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  set path $setting(views)/$macro.lib
  if {![file exists $path]} {
    error "missing derived macro view $path"
  }
  lappend macro_libs $path
}
read_liberty {*}$cell_libs {*}$macro_libs

# Every flop must have a mux-D scan twin (SDFH), so the scan swap after the
# floorplan can replace each one. DFFHQx4 and DFFLQx4 have Q where the twins
# have QN, DFFLQN has no twin that the swap takes, DFFASRHQN has resets that no
# scan flop has, and latches have none. Scan flops and clock gates come only by
# their own steps, flops are LVT only, and the smallest fractional cells stay
# out as the platform bars them.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Wires of the reduced stack
set stack $setting(stack)
if {[file exists $stack/tech_m7.lef]} {
  read_lef -tech $stack/tech_m7.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  flow_source $stack/setRC_m7.tcl
} else {
  error "missing $stack/tech_m7.lef, which gives the wires of the reduced stack"
}

# Design
set read_options [list -top ffe -parameter NUM_BANKS=$setting(banks)]
foreach dir $include_dirs {
  lappend read_options -include $dir
}
read_rtl {*}$read_options {*}$rtl_files

# Registers pair by name with the RTL and store its value, for the RTL
# equivalence check at sign-off, which cannot follow merged registers.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $setting(sdc)

# The clock gates are instantiated in the RTL and stay, even where one is always on
set gates {}
foreach cell [get_cells -hierarchical *u_icg] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gates $cell
  }
}
if {![llength $gates]} {
  error "no clock gate cell (*u_icg) found in the design"
}
set_dont_touch $gates

synthesize -effort $setting(effort) -stages $out/stages

# Results
write_netlist $out/ffe.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 -digits 1 > $out/timing.txt
report_check_types > $out/limits.txt

# Cell counts by threshold voltage and by kind
set kinds {
  flop {DFF* SDF*} latch {DHL* DLL*} clock_gate ICG* buffer {BUF* HB*} inverter {INV* CKINV*}
  tie TIE* macro {fakeram* fakeregfile*} adder {FA* HA* MAJ*}
}
array set by_vt {LVT 0 RVT 0 SLVT 0 macro 0}
array set by_kind {}
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  switch -glob -- $master {
    *_ASAP7_75t_L { incr by_vt(LVT) }
    *_ASAP7_75t_R { incr by_vt(RVT) }
    *_ASAP7_75t_SL { incr by_vt(SLVT) }
    default { incr by_vt(macro) }
  }
  set kind logic
  foreach {name patterns} $kinds {
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        set kind $name
      }
    }
  }
  if {![info exists by_kind($kind)]} {
    set by_kind($kind) 0
  }
  incr by_kind($kind)
}
set channel [open $out/cell_counts.txt w]
puts $channel "cells $total"
foreach vt {LVT RVT SLVT macro} {
  puts $channel [format "vt %-5s %7d  %5.1f%%" $vt $by_vt($vt) [expr {100.0 * $by_vt($vt) / $total}]]
}
foreach kind [lsort [array names by_kind]] {
  puts $channel [format "kind %-10s %7d" $kind $by_kind($kind)]
}
close $channel

# Clock gates and the registers each one clocks
set channel [open $out/clock_gates.txt w]
set gated 0
foreach cell [lsort [lmap gate [get_cells -hierarchical *u_icg] {get_full_name $gate}]] {
  set net [get_nets -of_objects [get_pins $cell/GCLK]]
  set registers 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[string match DFF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr registers
    }
  }
  incr gated $registers
  puts $channel [format "%-50s %5d" $cell $registers]
}
puts $channel "gates [llength [get_cells -hierarchical *u_icg]], gated registers $gated"
close $channel

# Equivalence job against the RTL reference. eqcheck runs in the folder above
# out (its real path), with the inputs one folder below it.
set below [file tail [file normalize $out]]
set channel [open $out/eqcheck.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['$below/ref.v', '$below/ref.v.boxes'\]"
puts $channel "  - \['$below/ffe.v', '$below/ref.v.boxes'\]"
puts $channel "verilog_design1_top: 'ffe'"
puts $channel "verilog_design2_top: 'ffe'"
puts $channel "liberty_files: \[[join [lmap path [concat $cell_libs $macro_libs] {string cat ' [file normalize $path] '}] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk', 'pclk'\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['$below/stages'\]"
puts $channel "threads: $setting(threads)"
puts $channel "budget_wall_s: 3600"
puts $channel "report_json: '$below/eqcheck.json'"
puts $channel "log_file: '$below/eqcheck.log'"
close $channel
