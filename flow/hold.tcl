# Hold repair at the fast and slow corners

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(SETTINGS)
source $::env(ROUTE_SETTINGS)
set_thread_count 4

read_timing {SS FF}
read_db $::env(LAYOUT_DIR)/6_clock.odb
read_built_constraints $::env(SDC)
set_dont_use $register_bars
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_slacks {SS FF}

# The banks want 50 ps of hold on every input, so their address and data
# paths get delay cells, and setup at the slow corner is kept.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slacks {SS FF}
report_tns

check_supplies $supply_nets
save_stage 7_hold
