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

# Keep each port's buffer, from this stage or from placement, and its port net
# from later repairs, because setup repair on the tree once folded an input
# buffer into the gate behind it.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![regexp {^BUFx} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  $net setDoNotTouch 1
  [[lindex $iterms 0] getInst] setDoNotTouch 1
  incr kept
}
puts "detail_place: $kept port buffers kept"

# add the spare clusters ahead of legalization
source $::env(FLOW_DIR)/spares.tcl
insert_spares
keep_spares
global_connect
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
