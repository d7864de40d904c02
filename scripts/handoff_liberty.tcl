# Hand-off Liberty views of a level read back

set top $::env(TOP)

proc fail {message} {
  puts "handoff-check: $::top Liberty FAIL, $message"
  exit 1
}

# ports of the routed netlist
if {![file readable $::env(NETLIST)]} {
  fail "$::env(NETLIST) not readable"
}
read_verilog $::env(NETLIST)
with_output_to_variable messages {link_design $::top}
set ports [get_ports -quiet *]
if {![llength $ports]} {
  fail "$top did not link from $::env(NETLIST)"
}

# Every corner's view has exactly the netlist's ports, each in its direction, and the same arcs.
set first ""
foreach view $::env(VIEWS) {
  if {![file readable $view]} {
    fail "$view not readable"
  }
  set input [open $view]
  set found [regexp {library\s*\(\s*"?([^")\s]+)} [read $input 4096] -> library]
  close $input
  if {!$found} {
    fail "$view names no library"
  }
  regexp {_([a-z]+)\.lib$} $view -> corner
  if {![string match -nocase "*_$corner" $library]} {
    fail "$view holds the library $library, not one of its corner $corner"
  }
  read_liberty $view
  set cell [get_lib_cells -quiet $library/$top]
  if {![llength $cell]} {
    fail "$view has no cell $top"
  }
  foreach port $ports {
    set name [get_full_name $port]
    set pin [get_lib_pins -quiet $library/$top/$name]
    if {![llength $pin]} {
      fail "$view lacks the port $name"
    }
    if {[get_property $pin direction] ne [get_property $port direction]} {
      fail "$view has $name as [get_property $pin direction], the netlist as [get_property $port direction]"
    }
  }
  foreach pin [get_lib_pins $library/$top/*] {
    if {![$pin is_bus] && ![llength [get_ports -quiet [get_name $pin]]]} {
      fail "$view has a port [get_name $pin] that the netlist lacks"
    }
  }
  set arcs {}
  foreach set [$cell timing_arc_sets] {
    set from [$set from]
    lappend arcs [list [expr {$from eq "NULL" ? "" : [get_name $from]}] [get_name [$set to]] [$set role]]
  }
  set arcs [lsort -unique $arcs]
  if {![llength $arcs]} {
    fail "$view has no timing arcs"
  }
  if {$first eq ""} {
    set first $view
    set first_arcs $arcs
  } elseif {$arcs ne $first_arcs} {
    fail "$view has other arcs than [file tail $first]"
  }
  puts "handoff-check: [file tail $view], cell $top of $library, [llength $ports] ports and [llength $arcs] arcs"
}
puts "handoff-check: $top Liberty pass"
