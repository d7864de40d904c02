# Clearwater-TMU top, scan shift mode

# Hold the scan enable at 1, because this mode times the chains at the tester's rate.
set_case_analysis 1 [get_ports scan_en]

# core clock from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock from the tester
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 150 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The head tables have a typical view only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# core ports at the tester's share of the shift cycle
set core_inputs [get_ports -filter "direction == input" {hdr_* post_* res_* scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {hdr_* post_* res_* scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB ports and the APB chain at the tester's share of the shift cycle
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[3]}]
set_input_delay {*}$apb -max 3000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[3]}]
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan enable into both domains
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$apb -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]

# In shift every flop loads its chain neighbour, which shares its clock, so nothing that crosses
# between the clocks is used. Keep the crossings' functional bound of one core period.
set_max_delay 1066.67 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# Drop hold between the two clocks, as in functional mode.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# The acknowledge, the core state and the read data cross back. Bound them to one core period.
set_max_delay 1066.67 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# Drop hold between the two clocks, as in functional mode.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# The sensor's alarm changes at any time and is synchronized into both domains.
# Bound its wires to one core period.
set_max_delay 1066.67 -ignore_clock_latency -from [get_pins u_sensor/alarm]

# The core reset is asserted at any time and released through the reset synchronizers.
# Bound its wires to the clear pins to one core period.
set_max_delay 1066.67 -ignore_clock_latency -from [get_ports rst_n]

# The APB reset is asserted at any time and released through its own synchronizer.
# Bound its wires to the clear pins to one core period.
set_max_delay 1066.67 -ignore_clock_latency -from [get_ports apb_presetn]
