# Sensor halo of the routed top

foreach name {DB HALO_UM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sensor_halo: FAIL, $name not given"
    exit 1
  }
}
if {![file readable $::env(DB)]} {
  puts "sensor_halo: FAIL, $::env(DB) not readable"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [expr {[info exists ::env(SENSOR_MASTER)] ? $::env(SENSOR_MASTER) : "pvt_sensor"}]

proc overlaps {box region} {
  lassign $region x1 y1 x2 y2
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

proc inside {box region} {
  lassign $box bx1 by1 bx2 by2
  lassign $region x1 y1 x2 y2
  expr {$bx1 >= $x1 && $bx2 <= $x2 && $by1 >= $y1 && $by2 <= $y2}
}

# the sensor and its halo
set sensors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $master} {
    lappend sensors $inst
  }
}
if {[llength $sensors] != 1} {
  puts "sensor_halo: FAIL, [llength $sensors] instances of $master"
  exit 1
}
set sensor [lindex $sensors 0]
set box [$sensor getBBox]
set halo [expr {round($::env(HALO_UM) * $dbu)}]
set region [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
lassign $region x1 y1 x2 y2
puts [format "sensor_halo: %s at (%.3f %.3f), sensor and %.1f um halo from (%.3f %.3f) to (%.3f %.3f)" \
  [$sensor getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $::env(HALO_UM) \
  [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]

# instances other than the sensor inside the halo
set cells {}
foreach inst [$block getInsts] {
  if {$inst ne $sensor && [overlaps [$inst getBBox] $region]} {
    lappend cells "[$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "sensor_halo: [llength $cells] instances inside the halo"
foreach cell [lrange $cells 0 9] {
  puts "  $cell"
}

# Each sensor signal pin may be reached by a wire on its own layer and track, from the halo's
# edge straight to the pin. Its way is the pin's shape stretched to the edge on the pin's side.
set ways {}
foreach iterm [$sensor getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set gaps [list [expr {[$pin xMin] - [$box xMin]}] west [expr {[$box xMax] - [$pin xMax]}] east \
    [expr {[$pin yMin] - [$box yMin]}] south [expr {[$box yMax] - [$pin yMax]}] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  set way [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
  switch $side {
    west { lset way 0 $x1 }
    east { lset way 2 $x2 }
    south { lset way 1 $y1 }
    north { lset way 3 $y2 }
  }
  dict lappend ways [$net getName] [list [$layer getName] $way]
}
puts "sensor_halo: [dict size $ways] sensor signal nets may enter straight"

# routed shapes of every signal net over the sensor or its halo
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set entering 0
set intruders {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach special [$swire getWires] {
      if {[overlaps $special $region]} {
        lappend intruders "$name special wire on [[$special getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![overlaps $shape $region]} {
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lappend intruders [format "%s via %s at (%.3f %.3f)" $name [expr {$via eq "NULL" ? "block via" : [$via getName]}] \
        [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}]]
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set straight 0
    if {[dict exists $ways $name]} {
      foreach entry [dict get $ways $name] {
        lassign $entry way_layer way
        set clipped [list [expr {max([$shape xMin], $x1)}] [expr {max([$shape yMin], $y1)}] \
          [expr {min([$shape xMax], $x2)}] [expr {min([$shape yMax], $y2)}]]
        if {$layer eq $way_layer && [inside $clipped $way]} {
          set straight 1
        }
      }
    }
    if {$straight} {
      incr entering
    } else {
      lappend intruders [format "%s on %s from (%.3f %.3f) to (%.3f %.3f)" $name $layer \
        [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}] \
        [expr {double([$shape xMax]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
    }
  }
}
puts "sensor_halo: $entering wires of sensor nets enter straight, [llength $intruders] other shapes over the sensor or halo"
foreach intruder [lrange $intruders 0 9] {
  puts "  $intruder"
}

if {[llength $cells] || [llength $intruders]} {
  puts "sensor_halo: FAIL"
  exit 1
}
puts "sensor_halo: pass"
