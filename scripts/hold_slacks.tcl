# Hold slack of every endpoint at the fast corner

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(SETTINGS)
source $::env(ROUTE_SETTINGS)
set_thread_count 4
foreach name {DB OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL input: $name not given"
    exit 1
  }
}

read_timing {SS FF}
read_db $::env(DB)
read_built_constraints $::env(SDC)
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# placed wires, or the extracted ones of the final stage
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set wires "extracted [file tail $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
report_slacks {FF}

# worst hold path to each endpoint
set paths [find_timing_paths -path_delay min -scenes FF -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 1000]
set handle [open $::env(OUT) w]
puts $handle "# hold slack at FF, [file tail $::env(DB)], $wires"
set count 0
foreach path $paths {
  puts $handle "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
  incr count
}
close $handle
if {$count == 0} {
  puts "FAIL hold_slacks: no endpoint reported"
  exit 1
}
puts "hold_slacks: $count endpoints, $wires, written to $::env(OUT)"
