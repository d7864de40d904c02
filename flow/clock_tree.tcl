# Clock tree and setup repair behind it

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(SETTINGS)
source $::env(ROUTE_SETTINGS)
set_thread_count 4

read_timing
read_db $::env(LAYOUT_DIR)/5_detail.odb
read_constraints $::env(SDC)
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# registers and tree on LVT, kept there by every later repair
registers_to_lvt
set_dont_use $register_bars

# The tree builder gives each SRAM a leaf buffer of its own and balances it
# with the flops, so the SRAMs stay on the tree.
if {[info exists clock_root]} {
  source $::env(FLOW_DIR)/clock_root.tcl
}
# add the router's own options from its hook
if {[info exists ::env(TOOL_HOOKS)]} {
  source $::env(TOOL_HOOKS)/clock_tree.tcl
}

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -apply_ndr none {*}$clock_tree_options

# legalize the tree
detailed_placement
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Read the constraints again, so that the port budgets count from the mean arrival of the built tree.
read_built_constraints $::env(SDC)
estimate_parasitics -placement
report_worst_slack -max
report_tns

# setup repair on the tree
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Give setup slack beyond the recovery margin back to area and power, where the
# level's settings ask for it. A partition keeps the cells on its port paths as
# they are, because the level above pays for every picosecond of their delay.
if {$recover_margin ne {}} {
  set port_cells {}
  if {$recover_keeps_ports} {
    foreach cell [concat [get_fanin -to [all_outputs] -only_cells] \
        [get_fanout -from [get_ports $recover_kept_inputs] -only_cells]] {
      if {[get_full_name $cell] ne {}} {
        lappend port_cells $cell
      }
    }
    set_dont_touch $port_cells
    puts "recovery: [llength $port_cells] cells on port paths kept"
  }
  repair_timing -recover_power 100 -setup_margin $recover_margin
  if {[llength $port_cells]} {
    unset_dont_touch $port_cells
  }
  detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

check_macros $macro_orients
check_supplies $supply_nets
save_stage 6_clock
