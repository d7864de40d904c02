# Bump feed points of the top grid

# Write, for each bump, a feed point on every strap of its net under the pad.
proc write_power_sources {bumps layer file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach bump $bumps {
    lassign $bump net x y size
    set x1 [expr {($x - $size / 2) * $dbu}]
    set y1 [expr {($y - $size / 2) * $dbu}]
    set x2 [expr {($x + $size / 2) * $dbu}]
    set y2 [expr {($y + $size / 2) * $dbu}]
    set found 0
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          set cx [expr {(max([$box xMin], $x1) + min([$box xMax], $x2)) / 2.0 / $dbu}]
          set cy [expr {(max([$box yMin], $y1) + min([$box yMax], $y2)) / 2.0 / $dbu}]
          dict lappend points $net [format {["%s", %.3f, %.3f]} $layer $cx $cy]
          incr found
        }
      }
    }
    if {!$found} {
      stage_fail "no $net strap on $layer under the bump at ($x, $y)"
    }
  }
  set handle [open $file w]
  puts $handle "# feed points of the bumps, one on each strap under a pad"
  puts $handle "\[power\]"
  dict for {net list} $points {
    puts $handle "sources.$net = \[[join $list {, }]\]"
  }
  close $handle
  puts "power: feed points of [llength $bumps] bumps written to $file"
}
