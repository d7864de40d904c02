# Flat timing of the top with its engines

source $::env(FLOW_DIR)/libraries.tcl
set_thread_count 4

proc fail_input {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

# inputs of one mode at one corner
foreach name {MODE CORNER TOP_NETLIST ENGINE_NETLIST TOP_SPEF ENGINE_SPEF ENGINES MODE_SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_input "$name not given"
  }
}
set mode $::env(MODE)
foreach file [list $::env(TOP_NETLIST) $::env(ENGINE_NETLIST) $::env(TOP_SPEF) $::env(ENGINE_SPEF) {*}$::env(MODE_SDC)] {
  if {![file readable $file]} {
    fail_input "$file not readable"
  }
}
puts "flat_timing: $mode mode at $corner"

# cells and macros of the corner, both netlists, linked with the hierarchy kept
read_timing
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier tmu
foreach engine $::env(ENGINES) {
  set instance [get_cells -quiet $engine]
  if {![llength $instance] || [get_property $instance ref_name] ne "tmu_engine"} {
    fail_input "no engine instance $engine in the top"
  }
}
puts "flat_timing: linked tmu with [llength $::env(ENGINES)] engines from their netlists"

# parasitics of the top, and of the engine under each copy
read_spef $::env(TOP_SPEF)
foreach engine $::env(ENGINES) {
  read_spef -path $engine $::env(ENGINE_SPEF)
}

# A driver without parasitics fails the run, but for outputs that drive no net in the
# layout, such as the unused second outputs of adder cells and the open spare outputs.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] &&
      ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    incr unloaded
    continue
  }
  lappend missing $name
}
if {[llength $missing]} {
  fail_input "[llength $missing] loaded drivers have no parasitics, first [lrange $missing 0 4]"
}
puts "flat_timing: parasitics on every loaded net, $unloaded unloaded outputs without"

# Read the mode's constraints behind the built trees. A command that matches nothing fails the run.
set ::clock_tree_built 1
foreach file $::env(MODE_SDC) {
  tee -quiet -variable messages [list read_sdc $file]
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing|no objects|is empty} $line]} {
      fail_input "$file: $line"
    }
  }
  puts "flat_timing: constraints $file"
}
set_propagated_clock [all_clocks]

# in shift, the clock gates' test enables held at 0, so that the gated flops are timed
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] gate_timing.tcl]
  set gates [open_clock_gates_in_shift]
  puts "flat_timing: test enable held at 0 on $gates clock gates"
}

# worst setup and hold ends over every path group
set figures {}
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail_input "no $delay path timed"
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set end [get_full_name [get_property $worst endpoint]]
  set ends [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  dict set figures $delay [list $slack $end $ends]
}

# worst ends of the top's own cells and outputs, and inside each engine copy
set own [get_cells -filter "ref_name != tmu_engine" *]
set parts [list top [concat $own [all_outputs]]]
foreach engine $::env(ENGINES) {
  lappend parts $engine [get_cells $engine/*]
}
foreach {part ends} $parts {
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -to $ends -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      fail_input "no $delay path ends in $part"
    }
    lappend slacks [format %+.1f [get_property [lindex $paths 0] slack]]
  }
  puts "flat_timing: $mode $corner ends in $part, setup WNS [lindex $slacks 0] ps, hold WNS [lindex $slacks 1] ps"
}

# worst paths into the report
set report $::env(REPORT)
tee -file $report -quiet [list puts "flat timing, $mode mode at $corner, extracted"]
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_tns -min -digits 1}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 -format full_clock}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 -format full_clock}

lassign [dict get $figures max] setup setup_end setup_failing
lassign [dict get $figures min] hold hold_end hold_failing
puts [format "flat_timing: %s %s setup WNS %+.1f ps at %s, %d failing ends" $mode $corner $setup $setup_end $setup_failing]
puts [format "flat_timing: %s %s hold WNS %+.1f ps at %s, %d failing ends" $mode $corner $hold $hold_end $hold_failing]
puts "flat_timing: report $report"
if {$setup < 0 || $hold < 0} {
  puts "flat_timing: $mode $corner FAIL"
  exit 1
}
puts "flat_timing: $mode $corner pass"
