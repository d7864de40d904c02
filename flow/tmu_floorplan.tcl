# Top floorplan

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(SETTINGS)
set_thread_count 4

read_physical
read_timing
read_verilog $::env(NETLIST)
link_design tmu
read_constraints $::env(SDC)
source $::env(FLOW_DIR)/timing.tcl
check_endpoints

# outline from the derived plan
source $::env(PLAN_TCL)
initialize_floorplan -die_area $plan_die -core_area $plan_core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# place the engines by name, the east ones mirrored
foreach entry $plan_engines {
  lassign $entry name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tmu_engine"} {
    stage_fail "no engine $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "macro $name at $x $y $orient"
}

# place the head tables and the sensor found by master, in name order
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

# The sensor's halo is a hard placement blockage, and rows are cut around it.
set sensor [lindex [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] pvt_sensor] 0 0]
set halo [expr {round($sensor_halo * $dbu)}]
odb::dbBox_create $sensor $halo $halo $halo $halo
create_blockage -region $plan_sensor_keepout

# signal layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins on their edges
foreach pin $plan_pins {
  lassign $pin name layer x y size
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# power grid, the sensor's own supply and its keep-out
source $::env(FLOW_DIR)/tmu_pdn.tcl
check_supplies $supply_nets -floorplanning
source $::env(FLOW_DIR)/power_sources.tcl
write_power_sources $plan_bumps M9 $::env(LAYOUT_DIR)/power_sources.toml

save_stage 1_floorplan
