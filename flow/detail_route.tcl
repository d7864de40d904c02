# Detailed route

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(SETTINGS)
source $::env(ROUTE_SETTINGS)
set_thread_count 4

read_timing {SS FF}
read_db $::env(LAYOUT_DIR)/8_global_route.odb
read_built_constraints $::env(SDC)
set_dont_use $register_bars
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill the rows ahead of routing, decap first where it fits, so that the
# router sees the decap cells' M1 shapes. Filler takes the narrower gaps.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

# route, then stop on any violation left
set violations $::env(LAYOUT_DIR)/9_route_drc.rpt
detailed_route -output_drc $violations -verbose 1
set left [route_violations $violations]
if {$left} {
  stage_fail "$left routing violations left, see $violations"
}
puts "route: no violations"

# antennas by the technology's rules
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/9_route_antenna.rpt]
puts "route: $antennas antenna violations"
if {$antennas} {
  stage_fail "$antennas antenna violations"
}

check_supplies $supply_nets
save_stage 9_route
