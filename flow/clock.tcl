# Clock tree procedures

# Give every register the LVT cell of the same function and drive.
proc registers_to_lvt {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^((?:SDF|DFF|DHL|DLL|ICG)\w*_ASAP7_75t_)(R|SL)$} $name -> stem vt]} {
      continue
    }
    set master [$db findMaster ${stem}L]
    if {$master eq "NULL"} {
      stage_fail "no LVT cell for $name"
    }
    $inst swapMaster $master
    incr swapped
  }
  puts "clock: $swapped registers moved to LVT"
}
