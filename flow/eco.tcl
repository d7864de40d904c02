# Metal-only ECO on the routed level

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco_edits.tcl
source $::env(SETTINGS)
source $::env(ROUTE_SETTINGS)
set_thread_count 4
set started [clock seconds]

read_timing {SS TT FF}
read_db $::env(ECO_START)
read_built_constraints $::env(SDC)
set_dont_use $register_bars
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# record the cells and wires of the start
set cells_before [instance_snapshot]
set wires_before [wire_snapshot]
puts "eco: start $::env(ECO_START), [dict size $cells_before] instances, [dict size $wires_before] routed nets"

# apply the change list inside an incremental global route
global_route -start_incremental
source $::env(ECO_CHANGES)
if {![llength $eco_spares] && ![llength $eco_touched]} {
  stage_fail "eco: $::env(ECO_CHANGES) changes nothing"
}
check_touched_nets
check_instances $cells_before

# Destroy the touched nets' wires, so that the router lays them anew from
# their pins. The router would otherwise keep the stubs to pins that left.
set destroyed 0
foreach name $eco_touched {
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $eco_spares] spares used, [llength $eco_touched] nets touched, $destroyed wires destroyed"
global_route -end_incremental -verbose

# route in detail around the standing wires, with the router's own options from its hook
set eco_route_options {}
if {[info exists ::env(TOOL_HOOKS)]} {
  source $::env(TOOL_HOOKS)/eco/detail_route.tcl
}
puts "eco: detailed route options {$eco_route_options}"
set violations $::env(LAYOUT_DIR)/final_drc.rpt
detailed_route -output_drc $violations -verbose 1 {*}$eco_route_options
set left [route_violations $violations]
if {$left} {
  stage_fail "$left routing violations left, see $violations"
}
puts "eco: no routing violations"
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/final_antenna.rpt]
puts "eco: $antennas antenna violations"
if {$antennas} {
  stage_fail "$antennas antenna violations"
}

# check that the base layers stand and list the nets the router moved
check_instances $cells_before
set rerouted [changed_wires $wires_before]
set others {}
foreach name $rerouted {
  if {$name ni $eco_touched} {
    lappend others $name
  }
}
set handle [open $::env(LAYOUT_DIR)/rerouted_nets.txt w]
puts $handle [join $rerouted \n]
close $handle
puts "eco: [llength $rerouted] nets with new wires, [llength $others] of them untouched by the edits"
check_macros $macro_orients
check_supplies $supply_nets
area_summary eco

# Write the database and DEF ahead of extraction, which drops the router's patches.
save_stage final
write_verilog $::env(LAYOUT_DIR)/final.v

# extracted timing at every corner
set spef $::env(LAYOUT_DIR)/final.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
write_timing_report $::env(LAYOUT_DIR)/final_timing.rpt {SS TT FF} \
  "extracted after the ECO, corners SS TT FF, 5% OCV, SRAM views derated 10%"
write_failing_ends $::env(LAYOUT_DIR)/final_failing.rpt
puts "eco: done in [expr {[clock seconds] - $started}] s"
