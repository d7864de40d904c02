# Scan flop swap and chain stitching

# Give an instance pin's net, making one when the pin has none.
proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

# Give a port's net, making one when the port has none.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $bterm connect $net
  }
  return $net
}

# Swap every DFFHQN flop for the SDFH flop of the same drive. SE goes to
# scan_en and SI loops back from the flop's own QN until the chains are stitched.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old -> drive vt]} {
      continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      stage_fail "no scan flop for $old"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach pin {CLK D QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [pin_net [$scan findITerm QN]]
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setOrient $orient
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  global_connect
  puts "scan: swapped $swapped flops"
  return $swapped
}

# Drive the test enable of every clock gate from scan_en, so that shift clocks
# every flop. Synthesis leaves the pin on a tie, which goes once nothing reads it.
proc connect_gate_test_enables {} {
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set ties {}
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set old [$pin getNet]
    if {$old ne "NULL" && $old ne $enable} {
      $pin disconnect
      if {[lsearch -exact $ties $old] < 0} {
        lappend ties $old
      }
    }
    $pin connect $enable
    incr gates
  }
  foreach net $ties {
    remove_tie_tree $net
  }
  puts "scan: $gates clock gates enabled by scan_en"
  return $gates
}

# Follow a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# A flop whose D comes straight from another clock's flop or a macro is a
# synchronizer's first stage, which must not end a chain.
proc first_stage {inst port} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[[$driver getMaster] isBlock]} {
      return 1
    }
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL" && [clock_port $clock] ne $port} {
      return 1
    }
  }
  return 0
}

# Give the clock gate that drives a flop's clock pin, or an empty string.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Scan flops of one clock port, in serpentine order over bands of rows. The
# flops behind one clock gate follow each other at the gate's place, so that
# most scan links join flops of one clock leaf and need no hold delay.
proc scan_flops {port band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_port [$inst findITerm CLK]] ne $port} {
      continue
    }
    set gate [clock_gate_of $inst]
    lassign [$inst getLocation] x y
    lassign [expr {$gate eq "" ? [list $x $y] : [$gate getLocation]}] group_x group_y
    set row [expr {int($group_y / ($band * $dbu))}]
    set key [expr {$row % 2 ? -$group_x : $group_x}]
    set inner [expr {$row % 2 ? -$x : $x}]
    lappend rows [list $row $key $inner $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $rows]]]
  return [lmap entry $ordered {lindex $entry 3}]
}

# Stitch one chain. Segments are flops, or {engine INSTANCE CHAIN} for a
# chain of a hardened block. The chain starts at scan_in[index] and ends at
# scan_out[index]. Returns the number of scan flops in it.
proc stitch_chain {index segments {block_lengths {}}} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  set length 0
  foreach segment $segments {
    if {[llength $segment] == 3 && [lindex $segment 0] eq "engine"} {
      lassign $segment - name chain
      set inst [$block findInst $name]
      set input [$inst findITerm "scan_in\[$chain\]"]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $previous
      set previous [pin_net [$inst findITerm "scan_out\[$chain\]"]]
      incr length [dict get $block_lengths $chain]
    } else {
      set si [$segment findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [pin_net [$segment findITerm QN]]
      incr length
    }
  }

  # hand the chain's end to the scan output in place of its tie
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_tie_tree $old
  }
  $bterm connect $previous
  puts "scan: chain $index has $length flops"
  return $length
}

# Remove the buffers and tie cells left driving nothing.
proc remove_tie_tree {net} {
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm getSigType] eq "SIGNAL"} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
      return
    }
    if {![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
