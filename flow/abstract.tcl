# Abstract from the routed layout

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(SETTINGS)
set_thread_count 4

read_db $::env(LAYOUT_DIR)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
puts "views: wrote $::env(ABSTRACT_LEF)"
