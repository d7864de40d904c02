# Clearwater-TMU top, functional mode

# core clock
create_clock -name clk -period 1066.67 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, which also clocks the sensor
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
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

# header port, west
set_input_delay {*}$core -max 480 [get_ports -filter "direction == input" hdr_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" hdr_*]
set_output_delay {*}$core -max 480 [get_ports -filter "direction == output" hdr_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" hdr_*]

# posted-receive port, north
set_input_delay {*}$core -max 530 [get_ports -filter "direction == input" post_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" post_*]
set_output_delay {*}$core -max 530 [get_ports -filter "direction == output" post_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" post_*]

# result port, east
set_input_delay {*}$core -max 430 [get_ports -filter "direction == input" res_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" res_*]
set_output_delay {*}$core -max 430 [get_ports -filter "direction == output" res_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" res_*]

# APB, south
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 2250 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2250 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" apb_*]

# scan enable, south. The tester holds it in functional mode, so its whole cycle goes to the
# enable trees of the top and the engines, as for the reset.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$apb -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]

# scan chain ends, south, at the tester's share of the shift cycle
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -max 320 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -max 320 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 1500 [get_ports {scan_in[3]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$apb -max 1500 [get_ports {scan_out[3]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[3]}]

# The register handshake from the bridge reaches the core through two-flop synchronizers, with its address
# and write data held from request to acknowledge. Bound these paths to one core period, which is less
# than the two edges a synchronizer takes to pass the request on.
set_max_delay 1066.67 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# Drop hold between the two clocks, which have no fixed phase.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# The acknowledge, the core state and the read data go back the same way, the read data held from
# acknowledge until the request falls. Bound them to one core period as well.
set_max_delay 1066.67 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# Drop hold between the two clocks, which have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# The sensor's alarm changes at any time and is synchronized into both domains.
# Bound its wires to one core period.
set_max_delay 1066.67 -ignore_clock_latency -from [get_pins u_sensor/alarm]

# The core reset is asserted at any time and released through the reset synchronizers of both
# domains. Bound its wires to the synchronizers' clear pins to one core period.
set_max_delay 1066.67 -ignore_clock_latency -from [get_ports rst_n]

# The APB reset is asserted at any time and released through its own synchronizer.
# Bound its wires to the clear pins to one core period.
set_max_delay 1066.67 -ignore_clock_latency -from [get_ports apb_presetn]
