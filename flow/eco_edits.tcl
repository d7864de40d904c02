# ECO edits on spare cells

# nets whose pins change, and the spares taken
set eco_touched {}
set eco_spares {}

# find or create a signal net
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    puts "eco: new net $name"
  } elseif {[$net getSigType] ni {SIGNAL CLOCK}} {
    stage_fail "eco: net $name is a [$net getSigType] net"
  }
  return $net
}

# Note a net whose pins change. The flow keeps the spares' ties from repair,
# and so from any edit: the flag is lifted here.
proc eco_touch {net} {
  global eco_touched
  if {$net ne "NULL" && [$net getName] ni $eco_touched} {
    lappend eco_touched [$net getName]
    $net setDoNotTouch 0
  }
}

# a net driven by a tie cell
proc eco_tie {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Take a free spare and put each pin on a net: use_spare NAME PIN NET ...
# Every input but a flop's clock must be named. Give an input its cluster's
# tie net to leave it tied low.
proc use_spare {name args} {
  global eco_spares
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stage_fail "eco: no instance $name"
  }
  if {![regexp {^spare_\d+_\d+$} $name]} {
    stage_fail "eco: $name is not a spare gate"
  }
  if {$name in $eco_spares} {
    stage_fail "eco: $name is used twice"
  }
  if {[llength $args] % 2} {
    stage_fail "eco: $name needs pairs of pin and net"
  }
  set master [[$inst getMaster] getName]

  # check that the spare is still free
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      stage_fail "eco: $name/$pin already drives [$net getName]"
    }
    if {[$mterm getIoType] eq "INPUT" && $pin ne "CLK" && ![eco_tie $net]} {
      stage_fail "eco: $name/$pin is not on a tie, the spare is in use"
    }
    if {[$mterm getIoType] eq "INPUT" && $pin ne "CLK" && ![dict exists $args $pin]} {
      stage_fail "eco: $name ($master) needs a net for input $pin"
    }
  }

  # move each named pin onto its net
  $inst setDoNotTouch 0
  foreach {pin net_name} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      stage_fail "eco: $master has no pin $pin"
    }
    if {$pin eq "CLK"} {
      stage_fail "eco: $name/CLK stays on the clock tree"
    }
    set old [$iterm getNet]
    set net [eco_net $net_name]
    if {$net eq $old} {
      continue
    }
    eco_touch $old
    $iterm disconnect
    $iterm connect $net
    eco_touch $net
    puts "eco: $name/$pin ($master) from [expr {$old eq "NULL" ? "none" : [$old getName]}] to $net_name"
  }
  lappend eco_spares $name
}

# Move a load of the netlist onto another net: move_load INSTANCE PIN NET
proc move_load {name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stage_fail "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
    stage_fail "eco: $name has no input $pin"
  }
  set old [$iterm getNet]
  set net [eco_net $net_name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    puts "eco: $name was kept from repair, and is edited all the same"
  }
  eco_touch $old
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
  puts "eco: $name/$pin from [expr {$old eq "NULL" ? "none" : [$old getName]}] to $net_name"
}

# Route nets anew with their pins as they are: reroute NET ...
proc reroute {args} {
  foreach name $args {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      stage_fail "eco: no net $name"
    }
    eco_touch $net
    puts "eco: net $name to be routed anew"
  }
}

# Fail on a touched net without exactly one driver, or without a load
# unless it is a tie that the edits emptied.
proc check_touched_nets {} {
  global eco_touched
  set block [ord::get_db_block]
  foreach name $eco_touched {
    set net [$block findNet $name]
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers != 1} {
      stage_fail "eco: net $name has $drivers drivers"
    }
    if {!$loads && ![eco_tie $net]} {
      stage_fail "eco: net $name has no load"
    }
    puts "eco: net $name, $loads loads"
  }
}

# Master, place, orientation and status of every instance, by name
proc instance_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $snapshot
}

# Fail on an instance that was added, removed, moved, turned or resized since the snapshot.
proc check_instances {before} {
  set after [instance_snapshot]
  set changes {}
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend changes "$name removed"
    } elseif {[dict get $after $name] ne $state} {
      lappend changes "$name changed from {$state} to {[dict get $after $name]}"
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend changes "$name added ($state)"
    }
  }
  if {[llength $changes]} {
    stage_fail "eco: [llength $changes] instances changed:\n[join [lrange $changes 0 19] \n]"
  }
  puts "eco: [dict size $after] instances, none added, removed, moved or resized"
}

# Length, segments and box of every net's wire, by name. The signature misses
# a wire that changed shape without changing any of these.
proc wire_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    dict set snapshot [$net getName] [list [$wire getLength] [$wire length] [$wire count] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $snapshot
}

# Names of the nets whose wire differs from the snapshot
proc changed_wires {before} {
  set after [wire_snapshot]
  set changed {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend changed $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend changed $name
    }
  }
  return [lsort -unique $changed]
}
