# Placed timing report

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(SETTINGS)
set_thread_count 4

read_timing
read_db $::env(LAYOUT_DIR)/5_detail.odb
read_constraints $::env(SDC)
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# summary, worst paths and limits
set report $::env(LAYOUT_DIR)/5_detail_timing.rpt
tee -file $report -quiet [list puts "corner $corner, 5% OCV, SRAM views derated 10%"]
tee -file $report -append { report_worst_slack -max -digits 1 }
tee -file $report -append { report_wns -digits 1 }
tee -file $report -append { report_tns -digits 1 }
tee -file $report -append { report_worst_slack -min -digits 1 }
tee -file $report -append { report_design_area }
tee -file $report -append -quiet { report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 1 -format full_clock }
tee -file $report -append -quiet { report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 }
tee -file $report -append -quiet { report_check_types -max_slew -max_capacitance -max_fanout -violators }
write_failing_ends $::env(LAYOUT_DIR)/5_detail_failing.rpt
puts "report: $report"
