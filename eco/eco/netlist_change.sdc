# Clocks of the change's own logic, for its synthesis
create_clock -name clk -period 7.407 [get_ports clk]
create_clock -name reg_clk -period 37.037 [get_ports reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk
