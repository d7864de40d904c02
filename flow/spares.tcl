# Spare cells

# Spare clusters stand in the column between the macros that the settings
# name, spread over its height, for a metal-only ECO after tape-out. Every
# input is tied low and every output is left free. The flop hangs on the
# clock net, so the tree reaches it, and is left out of the scan chains.
proc insert_spares {} {
  global spare_cluster spare_clusters spare_column_masters spare_column_fractions spare_clock_net spare_ties_per_cluster
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set center_x [expr {([$core xMin] + [$core xMax]) / 2}]

  # find the column between the named macros
  set column_min [$core xMin]
  set column_max [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $spare_column_masters} {
      continue
    }
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $center_x} {
      set column_min [expr {max($column_min, [$box xMax])}]
    } else {
      set column_max [expr {min($column_max, [$box xMin])}]
    }
  }
  if {$column_max <= $column_min} {
    stage_fail "spares: no column between $spare_column_masters"
  }
  set clock [$block findNet $spare_clock_net]
  if {$clock eq "NULL"} {
    stage_fail "spares: no clock net $spare_clock_net"
  }
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set height [expr {[$core yMax] - [$core yMin]}]
  set placed 0

  for {set cluster 0} {$cluster < $spare_clusters} {incr cluster} {
    # place the cluster on its share of the height, alternating across the column
    set fraction [lindex $spare_column_fractions [expr {$cluster % [llength $spare_column_fractions]}]]
    set x [expr {int($column_min + $fraction * ($column_max - $column_min))}]
    set y [expr {int([$core yMin] + ($cluster + 0.5) * $height / $spare_clusters)}]

    # create the ties, each driving a share of the inputs
    set ties {}
    for {set tie 0} {$tie < $spare_ties_per_cluster} {incr tie} {
      set net [odb::dbNet_create $block spare_${cluster}_low_$tie]
      set inst [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$tie]
      [$inst findITerm L] connect $net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend ties $net
      incr placed
    }

    # create the cells and tie their inputs
    set input 0
    set index 0
    foreach {cell count} $spare_cluster {
      set master [$db findMaster ${cell}_ASAP7_75t_R]
      if {$master eq "NULL"} {
        stage_fail "spares: no cell $cell"
      }
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
        incr index
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {[$mterm getName] eq "CLK"} {
            $iterm connect $clock
          } else {
            $iterm connect [lindex $ties [expr {$input % [llength $ties]}]]
            incr input
          }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr placed
      }
    }
  }
  set unit [$block getDbUnitsPerMicron]
  puts "spares: $placed cells in $spare_clusters clusters, column [format %.1f [expr {double($column_min) / $unit}]] to [format %.1f [expr {double($column_max) / $unit}]] um"
}

# Keep every spare but the flops from repair and removal. A flop stays free,
# because the tree builder must rebuffer its clock pin.
proc keep_spares {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
      }
    }
    incr kept
  }
  puts "spares: $kept kept from repair"
}
