# Global placement

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(SETTINGS)
set_thread_count 4

read_timing
read_db $::env(LAYOUT_DIR)/2_scan.odb
read_constraints $::env(SDC)
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# place for timing
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

# record the utilization of cells and macros over the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: cells %.1f um2, macros %.1f um2, core %.1f um2, %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * $utilization}]]
set handle [open $::env(LAYOUT_DIR)/3_place.utilization w]
puts $handle [format "cells_um2 %.2f\nmacros_um2 %.2f\ncore_um2 %.2f\nutilization %.4f" \
  $cell_area $macro_area $core_area $utilization]
close $handle

check_macros $macro_orients
check_supplies $supply_nets -floorplanning
save_stage 3_place
