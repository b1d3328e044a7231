name,figure,value
dbf,bench_cycles_per_pair,77
dbf,bench_idle_end_ns,236889
dbf,bench_idle_start_ns,229481
dbf,cell_area_um2,2.36781e+06
dbf,core_area_um2,6.62799e+06
dbf,core_aspect_ratio,1.39815
dbf,die_area_um2,6.74138e+06
dbf,excepted_endpoints,1444
dbf,exceptions,18
dbf,hold_slack_ns,0.015711
dbf,max_delays_ns,47.407
dbf,period_ns,7.407
dbf,power_mw,177.45
dbf,setup_slack_ns,0.202819
dbf,synth_cells,122262
dbf,timed_endpoints,81171
dbf,wire_length_um,1.4298e+07
dbf-eco,bench_cycles_per_pair,77
dbf-eco,bench_idle_end_ns,236889
dbf-eco,bench_idle_start_ns,229481
dbf-eco,cell_area_um2,2.37244e+06
dbf-eco,core_area_um2,6.62799e+06
dbf-eco,core_aspect_ratio,1.39815
dbf-eco,die_area_um2,6.74138e+06
dbf-eco,eco_cells,283
dbf-eco,excepted_endpoints,1510
dbf-eco,exceptions,18
dbf-eco,hold_slack_ns,0.014151
dbf-eco,max_delays_ns,47.407
dbf-eco,period_ns,7.407
dbf-eco,power_mw,177.729
dbf-eco,setup_slack_ns,0.202819
dbf-eco,synth_cells,122386
dbf-eco,timed_endpoints,81351
dbf-eco,wire_length_um,1.435e+07
