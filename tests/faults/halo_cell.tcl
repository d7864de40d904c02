# Deliberate test bug: a buffer placed in the sensor halo of the routed top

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
  puts "halo_cell: no pvt_sensor instance"
  exit 1
}

# place a buffer 1 um east of the sensor, inside the 5 um halo
set box [$sensor getBBox]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set cell [odb::dbInst_create $block $master fault_halo_buffer]
$cell setLocation [expr {[$box xMax] + $dbu}] [expr {[$box yMin] + $dbu}]
$cell setPlacementStatus PLACED
puts "halo_cell: [$cell getName] placed beside [$sensor getName]"

write_db $::env(DB)
