# Global route and repair on its wires

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(SETTINGS)
source $::env(ROUTE_SETTINGS)
set_thread_count 4

read_timing {SS FF}
read_db $::env(LAYOUT_DIR)/7_hold.odb
read_built_constraints $::env(SDC)
set_dont_use $register_bars
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# A route left with overflow stops the stage, ahead of detailed routing. The
# router writes its congestion report only where it finds some, and takes
# overflow of the adjusted capacity where free tracks remain.
set report $::env(LAYOUT_DIR)/8_congestion.rpt
file delete $report
global_route -congestion_report_file $report -verbose

# repair on the routed estimate and route again
estimate_parasitics -global_routing
report_slacks {SS FF}
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
file delete $report
global_route -congestion_report_file $report -verbose
if {[file exists $report]} {
  stage_fail "the route overflows the adjusted capacity, see $report"
}
puts "global route: no overflow"
estimate_parasitics -global_routing
report_slacks {SS FF}
report_tns

check_supplies $supply_nets
save_stage 8_global_route
