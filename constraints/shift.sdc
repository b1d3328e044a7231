# dbf scan shift mode

# Clocks
# The tester pulses clk and reg_clk from one 25 MHz shift clock, so the two are timed together.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# Scan shift runs with test_mode high: reset synchronizers bypassed, SRAM enables held off.
set_case_analysis 1 [get_ports test_mode]
# scan_en stays high for the whole shift, so every scan flop takes SCD.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival reg_clk]

# Scan chains, south
set_input_delay {*}$core_edge -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets, which the shift period covers with ease
set ingress_in [get_ports {in_valid in_data[*]}]
set egress_out [get_ports {out_valid out_data[*] out_x[*] out_y[*] out_comp[*] out_field out_pic[*]}]
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$core_edge -max 3.7 $ingress_in
set_input_delay {*}$core_edge -min 0.0 $ingress_in
set_output_delay {*}$core_edge -max 3.7 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports in_ready]
set_output_delay {*}$core_edge -max 3.0 [get_ports {in_credit[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {in_credit[*]}]
set_input_delay {*}$core_edge -max 3.3 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_edge -max 3.3 $egress_out
set_output_delay {*}$core_edge -min 0.0 $egress_out
set_input_delay {*}$port_edge -max 15.0 $register_in
set_input_delay {*}$port_edge -min 0.0 $register_in
set_output_delay {*}$port_edge -max 15.0 $register_out
set_output_delay {*}$port_edge -min 0.0 $register_out

# Resets, south
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_input_delay {*}$port_edge 0.0 [get_ports reg_rst_n]
# With the synchronizers bypassed rst_n reaches every clk flop. The tester holds it during shift, so one shift period bounds it.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists between rst_n and any clock edge.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is held by the tester during shift, so one shift period bounds it.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports reg_rst_n]
# No hold relation exists between reg_rst_n and any clock edge.
set_false_path -hold -from [get_ports reg_rst_n]

# Functional crossings
# With scan_en high the reg_clk flops ignore D, so the clk data at their D pins is no shift path. Setup is still timed.
set_false_path -hold -from [get_clocks clk] -to [get_pins -of_objects [all_registers -clock reg_clk -edge_triggered] -filter "lib_pin_name == D"]
# Likewise the clk flops ignore the reg_clk data at their D pins.
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
