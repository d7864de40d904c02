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
global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_repair_overflow
estimate_parasitics -placement
report_worst_slack -max
report_tns

# record the utilization of cells and macros over the core
set areas [area_summary utilization]
set handle [open $::env(LAYOUT_DIR)/3_place.utilization w]
puts $handle [format "cells_um2 %.2f\nmacros_um2 %.2f\ncore_um2 %.2f\nutilization %.4f" \
  [dict get $areas cells] [dict get $areas macros] [dict get $areas core] [dict get $areas utilization]]
close $handle

check_macros $macro_orients
check_supplies $supply_nets -floorplanning
save_stage 3_place
