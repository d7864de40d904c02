# Timing view of one corner

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(SETTINGS)
set_thread_count 4

read_timing
read_db $::env(LAYOUT_DIR)/final.odb

# The view is written without set_driving_cell, because the model would
# otherwise count the clock port's driver into every arc, and without the
# derates, which the level above applies to the view.
set views $::env(VIEWS_DIR)
set name $::env(VIEW_NAME)
set sdc $views/${name}_views_[string tolower $corner].sdc
set input [open $::env(SDC)]
set output [open $sdc w]
foreach line [split [read $input] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\s} $line]} {
    puts $output $line
  }
}
close $input
close $output

# routed wires and the built tree
source $platform/setRC.tcl
set spef $views/${name}_[string tolower $corner].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
read_built_constraints $sdc

set view $views/${name}_[string tolower $corner].lib
write_timing_model -library_name ${name}_$corner $view
puts "views: wrote $view"
