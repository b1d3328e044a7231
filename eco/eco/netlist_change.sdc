# Clocks of the change's own logic, for its synthesis
create_clock -name clk -period 7.407 [get_ports clk]
create_clock -name reg_clk -period 37.037 [get_ports reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk
# The core count and the restart come from the register block, about 900 um from the ingress where the change's
# logic sits: on the routed base they reach it about 1.2 ns after the clock, so synthesis is told so.
set_input_delay 1.2 -clock clk [get_ports {cores[*] restart}]
