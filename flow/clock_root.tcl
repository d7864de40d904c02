# Clock root placed by hand

# Put the root buffer where the settings say and move every load of the
# port's net behind it, so that the tree starts there.
lassign $clock_root port root_x root_y
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm $port] getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkroot_$port]
set root_net [odb::dbNet_create $block clkroot_${port}_net]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
$root setPlacementStatus PLACED
global_connect
detailed_placement
lassign [$root getLocation] x y
puts [format "clock: root %s of %s at (%.2f, %.2f)" [$root getName] $port [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

# The trees are built on the named nets alone, so the other clocks' ports go
# in too. The clock gates stay sinks of these trees: each drives at most eight
# flops without a tree of its own, and the builder counts the time behind a gate.
set tree_nets [list [$root_net getName]]
foreach other $clock_other_ports {
  lappend tree_nets [[[$block findBTerm $other] getNet] getName]
}
lappend clock_tree_options -clk_nets $tree_nets
