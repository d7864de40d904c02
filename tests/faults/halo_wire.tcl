# Deliberate test bug: a foreign signal wire across the sensor halo of the routed top

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the sensor by its master
set sensor ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pvt_sensor"} {
    set sensor $inst
  }
}
if {$sensor eq ""} {
  puts "halo_wire: no pvt_sensor instance"
  exit 1
}

# take the routed net of the first output port by name, which never reaches the sensor
set outputs {}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "OUTPUT" && [$port getNet] ne "NULL" && [[$port getNet] getWire] ne "NULL"} {
    dict set outputs [$port getName] [$port getNet]
  }
}
if {![dict size $outputs]} {
  puts "halo_wire: no routed output net"
  exit 1
}
set net [dict get $outputs [lindex [lsort -dictionary [dict keys $outputs]] 0]]

# draw an M4 segment across the sensor on a spare net, then add it to that net's wire
set box [$sensor getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set spare [odb::dbNet_create $block fault_halo_spare]
set wire [odb::dbWire_create $spare]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint [expr {[$box xMin] - 6 * $dbu}] $y
$encoder addPoint [expr {[$box xMax] + 6 * $dbu}] $y
$encoder end
[$net getWire] append $wire
odb::dbNet_destroy $spare
puts "halo_wire: [$net getName] routed across [$sensor getName] on M4"

write_db $::env(DB)
