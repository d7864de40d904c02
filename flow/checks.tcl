# Stage checks

proc stage_fail {message} {
  puts "STAGE FAIL: $message"
  error $message
}

# Read the constraints and stop on any command that matched nothing.
proc read_constraints {file} {
  if {![file readable $file]} {
    stage_fail "constraints $file not readable"
  }
  tee -variable messages [list read_sdc $file]
  set misses {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing|no objects|is empty} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses]} {
    stage_fail "[llength $misses] constraints match nothing:\n[join $misses \n]"
  }
  puts "constraints: $file read, every object found"
}

# Read the constraints behind a built tree, so that the port budgets count from its mean arrival.
proc read_built_constraints {file} {
  set ::clock_tree_built 1
  read_constraints $file
  set_propagated_clock [all_clocks]
}

# Fail on endpoints that no constraint times.
proc check_endpoints {} {
  tee -variable messages { check_setup -unconstrained_endpoints -no_clock -verbose }
  if {[regexp -nocase {unconstrained|unclocked|no clock} $messages]} {
    stage_fail "unconstrained endpoints:\n$messages"
  }
  puts "endpoints: every endpoint constrained"
}

# Fail on a macro that is unplaced, off grid, outside the core or overlapping another.
proc check_macros {allowed_orients} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
      stage_fail "macro $name is $status"
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {$x % $grid || $y % $grid} {
      stage_fail "macro $name is off the manufacturing grid"
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_fail "macro $name leaves the core"
    }
    set orient [$inst getOrient]
    set master [[$inst getMaster] getName]
    if {[dict exists $allowed_orients $master] && $orient ni [dict get $allowed_orients $master]} {
      stage_fail "macro $name has orientation $orient"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {$x < [$obox xMax] && [$box xMax] > [$obox xMin] && $y < [$obox yMax] && [$box yMax] > [$obox yMin]} {
        stage_fail "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "macros: [llength $macros] placed legally"
}

# Fail on a supply pin without a net, and on a supply net that is not one grid.
proc check_supplies {nets {options {}}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        incr open
        if {$open <= 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
  if {$open} {
    stage_fail "$open supply pins unconnected"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net {*}$options} result]} {
      stage_fail "supply net $net: $result"
    }
  }
  puts "supplies: every supply pin on [join $nets {, }], grid connected"
}

# Print the worst setup and hold slack of each scene.
proc report_slacks {scenes} {
  foreach scene $scenes {
    foreach delay {max min} {
      set worst ""
      foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      puts [format "slack: %s %s %s" $scene $kind [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
    }
  }
}

# Count the violations in a report of the router's checker.
proc route_violations {file} {
  if {![file readable $file]} {
    stage_fail "no violation report $file"
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Summary, worst paths and limits of every scene, into a report file.
proc write_timing_report {report scenes note} {
  tee -file $report -quiet [list puts $note]
  tee -file $report -append [list report_slacks $scenes]
  tee -file $report -append { report_tns -digits 1 }
  tee -file $report -append { report_tns -min -digits 1 }
  tee -file $report -append { report_design_area }
  tee -file $report -append { report_clock_latency -digits 1 }
  tee -file $report -append -quiet { report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 1 -format full_clock }
  tee -file $report -append -quiet { report_checks -path_delay min -group_path_count 6 -sort_by_slack -digits 1 -format full_clock }
  tee -file $report -append -quiet { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  puts "report: $report"
}

# Area of the standard cells (taps included, fillers not) and of the macros over the core,
# printed and returned as a dict.
proc area_summary {label} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  puts [format "%s: cells %.1f um2, macros %.1f um2, core %.1f um2, %.1f%%" \
    $label $cell_area $macro_area $core_area [expr {100 * $utilization}]]
  return [dict create cells $cell_area macros $macro_area core $core_area utilization $utilization]
}

# List the ends that miss setup or hold, at most 200 of each, into a file that is empty when all meet.
proc write_failing_ends {file} {
  set handle [open $file w]
  close $handle
  foreach delay {max min} {
    if {[llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1]]} {
      tee -file $file -append -quiet [list report_checks -path_delay $delay -slack_max 0 \
        -group_path_count 200 -endpoint_path_count 1 -format end -digits 1]
    }
  }
}

# Save a stage as database and DEF.
proc save_stage {name} {
  set dir $::env(LAYOUT_DIR)
  write_db $dir/$name.odb
  write_def $dir/$name.def
  puts "saved $dir/$name.odb and $name.def"
}

# Keep a level's supply pins on one layer. The grid also makes pins where
# rails and lower straps meet the die edge, which the level above never uses.
proc keep_supply_pins {layer} {
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set removed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr removed
        }
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      if {[llength $kept]} {
        set bpin [odb::dbBPin_create $bterm]
        foreach rect $kept {
          odb::dbBox_create $bpin $tech_layer {*}$rect
        }
        $bpin setPlacementStatus $status
      }
    }
  }
  puts "supply pins: removed $removed pin shapes off $layer"
}
