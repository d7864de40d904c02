# Hand-off timing read back

source $::env(FLOW_DIR)/libraries.tcl
package require json

set mode $::env(MODE)
set label "$::env(LEVEL) $mode $corner"

proc fail {message} {
  puts "handoff-check: $::label FAIL, $message"
  exit 1
}

foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(REPORT)] {
  if {![file readable $file]} {
    fail "$file not readable"
  }
}
puts "handoff-check: $label, [file tail $::env(NETLIST)] with [file tail $::env(SPEF)] and [file tail $::env(SDC)]"

# signed-off figures of the level, with the record's tolerance of 2% of the period
set input [open $::env(REPORT)]
set figures [dict get [json::json2dict [read $input]] figures]
close $input
set tolerance [expr {0.02 * [dict get $figures period_ns]}]

# The constraints must stand alone, so they may source nothing and call no procedure of sign-off.
set input [open $::env(SDC)]
set constraints [read $input]
close $input
if {[regexp -line {^\s*(source|read_sdc|include)\s.*} $constraints line]} {
  fail "the constraints read another file: $line"
}
if {[regexp {at_mean_arrival|mean_clock_arrival} $constraints]} {
  fail "the constraints call the sign-off's clock arrival procedure"
}

# stated arrival of each clock against the one signed off
foreach key [lsort [dict keys $figures "clock_arrival_*_${mode}_${corner}_ns"]] {
  regexp "^clock_arrival_(.*)_${mode}_${corner}_ns\$" $key -> clock
  if {![regexp -line "^#\\s+$clock: (\[0-9.\]+) ps after" $constraints -> stated]} {
    fail "the constraints state no clock arrival of $clock"
  }
  set signed [expr {[dict get $figures $key] * 1e3}]
  puts [format "handoff-check: %s %s arrival %.1f ps, signed off %.1f ps" $label $clock $stated $signed]
  if {abs($stated - $signed) > $tolerance * 1e3} {
    fail [format "%s arrival %.1f ps differs from the signed-off %.1f ps by more than %.1f ps" \
      $clock $stated $signed [expr {$tolerance * 1e3}]]
  }
}

# Cells of the corner and the macros' views. Only cells without pins to time, such as
# fill and taps, may stay black boxes.
read_timing
read_verilog $::env(NETLIST)
with_output_to_variable messages {link_design $::env(TOP)}
foreach line [split $messages "\n"] {
  if {[regexp {module (\S+) not found} $line -> cell] && ![regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    fail "$cell has no timing view"
  }
}
if {[llength [get_cells -quiet *]] == 0} {
  fail "$::env(TOP) did not link"
}

# Every loaded net needs its extracted wires. Unused input ports and spare cell outputs
# drive nothing and have none.
read_spef $::env(SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] loaded nets have no parasitics, first [lrange $missing 0 4]"
}

# A constraint that matches nothing fails the check.
with_output_to_variable messages {read_sdc $::env(SDC)}
foreach line [split $messages "\n"] {
  if {[regexp {not found|matches nothing|no objects|is empty|Error|error} $line]} {
    fail "[file tail $::env(SDC)]: $line"
  }
}

# in shift, the clock gates' test enables held at 0, so that the gated flops are timed
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] gate_timing.tcl]
  set gates [open_clock_gates_in_shift]
  puts "handoff-check: $label, test enable held at 0 on $gates clock gates"
}

# worst setup and hold against the sign-off
foreach {delay check} {max setup min hold} {
  set key ${check}_slack_${mode}_${corner}_ns
  if {![dict exists $figures $key]} {
    fail "no figure $key in $::env(REPORT)"
  }
  set slack [expr {[sta::worst_slack_cmd $delay] * 1e9}]
  set signed [dict get $figures $key]
  puts [format "handoff-check: %s %s %+.1f ps, signed off %+.1f ps, tolerance %.1f ps" \
    $label $check [expr {$slack * 1e3}] [expr {$signed * 1e3}] [expr {$tolerance * 1e3}]]
  if {abs($slack - $signed) > $tolerance} {
    fail "$check slack differs from the signed-off one by more than the tolerance"
  }
}
puts "handoff-check: $label pass"
