# Detailed placement

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(SETTINGS)
set_thread_count 4

read_timing
read_db $::env(LAYOUT_DIR)/4_chains.odb
read_constraints $::env(SDC)
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
check_endpoints

# a buffer at each port, then repair slew, load and fanout, and legalize
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

check_macros $macro_orients
check_supplies $supply_nets
save_stage 5_detail

# netlist for the equivalence check
write_verilog $::env(LAYOUT_DIR)/5_detail.v
