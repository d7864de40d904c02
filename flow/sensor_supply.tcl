# Sensor supply and keep-out

# Give the special wire of a supply net, making the net and the wire when missing.
proc supply_wire {name type} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  set wires [$net getSWires]
  if {[llength $wires]} {
    return [lindex $wires 0]
  }
  return [odb::dbSWire_create $net ROUTED]
}

# Draw one rectangle (dbu) of a supply net.
proc supply_rect {wire layer box} {
  set tech [[ord::get_db] getTech]
  lassign $box x1 y1 x2 y2
  odb::dbSBox_create $wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
}

# Fill the overlap of two rectangles (dbu) with single-cut vias at a pitch (dbu).
proc supply_vias {wire via lower upper pitch margin} {
  set tech [[ord::get_db] getTech]
  set techvia [$tech findVia $via]
  lassign $lower ax1 ay1 ax2 ay2
  lassign $upper bx1 by1 bx2 by2
  set x1 [expr {max($ax1, $bx1) + $margin}]
  set y1 [expr {max($ay1, $by1) + $margin}]
  set x2 [expr {min($ax2, $bx2) - $margin}]
  set y2 [expr {min($ay2, $by2) - $margin}]
  if {$x1 > $x2 || $y1 > $y2} {
    return 0
  }
  set columns [expr {($x2 - $x1) / $pitch + 1}]
  set rows [expr {($y2 - $y1) / $pitch + 1}]
  set x0 [expr {($x1 + $x2 - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {($y1 + $y2 - ($rows - 1) * $pitch) / 2}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      odb::dbSBox_create $wire $techvia [expr {$x0 + $i * $pitch}] [expr {$y0 + $j * $pitch}] STRIPE
    }
  }
  return [expr {$columns * $rows}]
}

# Rectangles of a supply net's straps on one layer (dbu).
proc supply_rects {name layer} {
  set block [ord::get_db_block]
  set rects {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rects
}

# Pin shapes of an instance's terminal, in die coordinates (dbu), by layer.
proc pin_rects {inst pin} {
  lassign [$inst getLocation] ox oy
  set rects {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend rects [list [[$box getTechLayer] getName] \
        [expr {$ox + [$box xMin]}] [expr {$oy + [$box yMin]}] [expr {$ox + [$box xMax]}] [expr {$oy + [$box yMax]}]]
    }
  }
  return $rects
}

proc overlaps {a b {spacing 0}} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 + $spacing && $bx1 < $ax2 + $spacing && $ay1 < $by2 + $spacing && $by1 < $ay2 + $spacing}
}

# A rectangle less some holes, as a list of rectangles.
proc subtract_rects {box holes} {
  lassign $box x1 y1 x2 y2
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach hole $holes {
    lassign $hole hx1 hy1 hx2 hy2
    lappend xs [expr {max($x1, min($x2, $hx1))}] [expr {max($x1, min($x2, $hx2))}]
    lappend ys [expr {max($y1, min($y2, $hy1))}] [expr {max($y1, min($y2, $hy2))}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set pieces {}
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set run {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
      set inside 0
      foreach hole $holes {
        lassign $hole hx1 hy1 hx2 hy2
        lassign $cell cx1 cy1 cx2 cy2
        if {$cx1 >= $hx1 && $cx2 <= $hx2 && $cy1 >= $hy1 && $cy2 <= $hy2} {
          set inside 1
          break
        }
      }
      if {$inside} {
        if {[llength $run]} {
          lappend pieces $run
          set run {}
        }
      } elseif {[llength $run]} {
        lset run 2 [lindex $cell 2]
      } else {
        set run $cell
      }
    }
    if {[llength $run]} {
      lappend pieces $run
    }
  }
  return $pieces
}
