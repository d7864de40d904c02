# Fill, final database and extracted timing

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(SETTINGS)
source $::env(ROUTE_SETTINGS)
set_thread_count 4

read_timing {SS TT FF}
read_db $::env(LAYOUT_DIR)/9_route.odb
read_built_constraints $::env(SDC)
set_dont_use $register_bars
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill every gap in the rows, taps stay
filler_placement $filler_cells
global_connect
check_placement -verbose
set violations $::env(LAYOUT_DIR)/final_drc.rpt
drt::check_drc -output_file $violations
set left [route_violations $violations]
puts "final: $left violations by the router's checker"
if {$left} {
  stage_fail "$left violations, see $violations"
}
check_macros $macro_orients
check_supplies $supply_nets
area_summary final

# Write the database and DEF ahead of extraction, which drops the router's patches.
save_stage final
write_verilog $::env(LAYOUT_DIR)/final.v

# extracted timing at every corner
set spef $::env(LAYOUT_DIR)/final.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
write_timing_report $::env(LAYOUT_DIR)/final_timing.rpt {SS TT FF} \
  "extracted, corners SS TT FF, 5% OCV, SRAM views derated 10%"
write_failing_ends $::env(LAYOUT_DIR)/final_failing.rpt
