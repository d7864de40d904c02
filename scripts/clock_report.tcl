# Clock insertion and skew report

source $::env(FLOW_DIR)/libraries.tcl
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 595.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 100.0}]
set failures {}
proc fail {message} {
  global failures
  puts "FAIL $message"
  lappend failures $message
}

# design at one corner, with the built tree and routed or placed wires
foreach name {DB SDC CORNER OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL input: $name not given"
    exit 1
  }
}
read_timing
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(OUT)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
puts "clock_report: [file tail $::env(DB)] at $corner"

# internal latency of each hardened block at this corner, from the block's own report
set blocks {}
if {[info exists ::env(BLOCK_CLOCKS)]} {
  foreach {master pattern} $::env(BLOCK_CLOCKS) {
    set file [string map [list % [string tolower $corner]] $pattern]
    if {![file readable $file]} {
      puts "FAIL input: no clock report $file for $master"
      exit 1
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set values {}
    foreach key {early_min late_max middle_min middle_max sinks} {
      if {![regexp "\"$key\": (\[-0-9.e+\]+)" $text -> value]} {
        puts "FAIL input: $file has no $key"
        exit 1
      }
      dict set values $key $value
    }
    dict set blocks $master $values
    puts [format "block %s: %d sinks, %.1f to %.1f ps inside" $master [dict get $values sinks] \
      [dict get $values middle_min] [dict get $values middle_max]]
  }
}

# every register and macro clock pin, each hardened block standing for its own sinks
set summary {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set rows {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      fail "$clock_name: [get_full_name $pin] has no clock arrival"
      continue
    }
    set kind [expr {[string match fakeram* $cell] ? "sram" : [get_property [get_lib_cells */$cell] is_macro] ? "macro" : "flop"}]
    if {[dict exists $blocks $cell]} {
      set inside [dict get $blocks $cell]
      set middle [expr {($early + $late) / 2}]
      lappend rows [list block [get_full_name $pin] [expr {$early + [dict get $inside early_min]}] \
        [expr {$late + [dict get $inside late_max]}] [expr {$middle + [dict get $inside middle_min]}] \
        [expr {$middle + [dict get $inside middle_max]}] [dict get $inside sinks]]
    } else {
      set middle [expr {($early + $late) / 2}]
      lappend rows [list $kind [get_full_name $pin] $early $late $middle $middle 1]
    }
  }
  if {![llength $rows]} {
    fail "$clock_name reaches no register"
    continue
  }

  # figures by kind and over all
  foreach kind {flop sram macro block all} {
    set chosen [expr {$kind eq "all" ? $rows : [lsearch -all -inline -index 0 $rows $kind]}]
    if {![llength $chosen]} {
      continue
    }
    set count 0
    foreach row $chosen {
      incr count [lindex $row 6]
    }
    set early_min [tcl::mathfunc::min {*}[lmap row $chosen {lindex $row 2}]]
    set late_max [tcl::mathfunc::max {*}[lmap row $chosen {lindex $row 3}]]
    set middle_min [tcl::mathfunc::min {*}[lmap row $chosen {lindex $row 4}]]
    set middle_max [tcl::mathfunc::max {*}[lmap row $chosen {lindex $row 5}]]
    puts [format "%-8s %-6s %6d sinks  insertion %6.1f ps  middle %6.1f to %6.1f  skew %5.1f ps" \
      $clock_name $kind $count $late_max $middle_min $middle_max [expr {$middle_max - $middle_min}]]
    if {$kind eq "all"} {
      dict set summary $clock_name [list $count $early_min $late_max $middle_min $middle_max]
    }
  }

  # the earliest and latest sinks
  set sorted [lsort -real -index 4 $rows]
  puts "  earliest [lindex $sorted 0 1], latest [lindex [lsort -real -index 5 $rows] end 1]"

  lassign [dict get $summary $clock_name] count early_min late_max middle_min middle_max
  if {$late_max > $insertion_limit} {
    fail [format "%s: insertion %.1f ps over %.1f" $clock_name $late_max $insertion_limit]
  }
  if {$middle_max - $middle_min > $skew_limit} {
    fail [format "%s: skew %.1f ps over %.1f" $clock_name [expr {$middle_max - $middle_min}] $skew_limit]
  }
}

# figures of the core clock for the level above
set handle [open $::env(OUT) w]
if {[dict exists $summary clk]} {
  lassign [dict get $summary clk] count early_min late_max middle_min middle_max
  puts $handle [format "{\"corner\": \"%s\", \"sinks\": %d, \"early_min\": %.2f, \"late_max\": %.2f, \"middle_min\": %.2f, \"middle_max\": %.2f}" \
    $corner $count $early_min $late_max $middle_min $middle_max]
}
close $handle

if {[llength $failures]} {
  puts "clock_report: FAILED, [llength $failures] problems"
  exit 1
}
puts "clock_report: passed, insertion within $insertion_limit ps and skew within $skew_limit ps"
