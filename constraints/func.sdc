# dbf functional mode

# Clocks
create_clock -name clk -period 7.407 [get_ports clk]
create_clock -name reg_clk -period 37.037 [get_ports reg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# Functional use holds test_mode low, so the reset synchronizers and SRAM enables are in circuit.
set_case_analysis 0 [get_ports test_mode]
# Functional use holds scan_en low, so every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival reg_clk]

# Ingress, west
set ingress_in [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_edge -max 3.7 $ingress_in
set_input_delay {*}$core_edge -min 0.0 $ingress_in
set_output_delay {*}$core_edge -max 3.7 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports in_ready]

# Credits, west
set_output_delay {*}$core_edge -max 3.0 [get_ports {in_credit[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {in_credit[*]}]

# Egress, east
set egress_out [get_ports {out_valid out_data[*] out_x[*] out_y[*] out_comp[*] out_field out_pic[*]}]
set_input_delay {*}$core_edge -max 3.3 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_edge -max 3.3 $egress_out
set_output_delay {*}$core_edge -min 0.0 $egress_out

# Register port, south, on reg_clk
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$port_edge -max 15.0 $register_in
set_input_delay {*}$port_edge -min 0.0 $register_in
set_output_delay {*}$port_edge -max 15.0 $register_out
set_output_delay {*}$port_edge -min 0.0 $register_out

# Scan ports, south
# The chains carry no data in functional use, but their pins stay timed on the core clock, as the credits are.
set_input_delay {*}$core_edge -max 3.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# Resets, south
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_input_delay {*}$port_edge 0.0 [get_ports reg_rst_n]
# rst_n asserts asynchronously and releases through synchronizers. One core cycle bounds its wire to them.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists between rst_n and any clock edge.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n reaches its reset synchronizer and a data synchronizer in reg_clk. One core cycle bounds its wire to them.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports reg_rst_n]
# No hold relation exists between reg_rst_n and any clock edge.
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk
# The request, go, abandoned, done and reset crossings pass two-flop synchronizers, and a slot's held address and
# data are read only after its go level's synchronizer. One core cycle bounds each such wire.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists from reg_clk to clk.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Read data and status are held while the acknowledge passes its synchronizer. One core cycle bounds each wire.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so no hold relation exists from clk to reg_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
