# Engine abstract and timing view of one corner

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(SETTINGS)
set_thread_count 4

read_timing
read_db $::env(LAYOUT_DIR)/5_detail.odb

# The view is written without set_driving_cell, because the model would
# otherwise count the clock port's driver into every arc.
set views $::env(VIEWS_DIR)
set sdc $views/tmu_engine_views.sdc
set input [open $::env(SDC)]
set output [open $sdc w]
foreach line [split [read $input] "\n"] {
  if {![regexp {^\s*set_driving_cell\b} $line]} {
    puts $output $line
  }
}
close $input
close $output
read_constraints $sdc

# wire values only, the level above applies its own derates
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set view $views/tmu_engine_[string tolower $corner].lib
write_timing_model -library_name tmu_engine_$corner $view
puts "views: wrote $view"

# the abstract is the same at every corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/tmu_engine_raw.lef
  puts "views: wrote $views/tmu_engine_raw.lef"
}
