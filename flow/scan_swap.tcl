# Scan flop swap

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(SETTINGS)
set_thread_count 4

read_timing
read_db $::env(LAYOUT_DIR)/1_floorplan.odb
read_constraints $::env(SDC)
source $::env(FLOW_DIR)/timing.tcl

# swap, open the clock gates in shift, and recheck
swap_scan_flops
connect_gate_test_enables
check_endpoints
check_supplies $supply_nets -floorplanning

save_stage 2_scan
