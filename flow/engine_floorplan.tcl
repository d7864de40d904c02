# Engine floorplan

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(SETTINGS)
set_thread_count 4

read_physical
read_timing
read_verilog $::env(NETLIST)
link_design tmu_engine
read_constraints $::env(SDC)
source $::env(FLOW_DIR)/timing.tcl
check_endpoints

# outline from the derived plan
source $::env(PLAN_TCL)
initialize_floorplan -die_area $plan_die -core_area $plan_core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# place the banks found by master, in name order
set block [ord::get_db_block]
foreach entry $plan_macros {
  lassign $entry master halo slots
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
  if {[llength $insts] != [llength $slots]} {
    stage_fail "[llength $insts] instances of $master for [llength $slots] places"
  }
  foreach inst $insts slot $slots {
    lassign $slot x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] at $x $y $orient"
  }
}
check_macros $macro_orients

# signal layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins on the inner edge in the gap
foreach pin $plan_pins {
  lassign $pin name layer x y size
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# power grid
source $::env(FLOW_DIR)/engine_pdn.tcl
check_supplies $supply_nets -floorplanning

save_stage 1_floorplan
