# Match engine, functional mode

# core clock
create_clock -name clk -period 1066.67 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# requests from the dispatch registers of the top
set requests [get_ports -filter "direction == input" req_*]
set_input_delay {*}$outside -max 420 $requests
set_input_delay {*}$outside -min 0 $requests

# responses to the merge input registers of the top
set responses [get_ports rsp_*]
set_output_delay {*}$outside -max 760 $responses
set_output_delay {*}$outside -min 0 $responses

# reset and scan enable from the trees of the top
set trees [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max 480 $trees
set_input_delay {*}$outside -min 0 $trees

# scan chain ends
set_input_delay {*}$outside -max 533 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 533 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
