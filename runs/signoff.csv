name,figure,value
dbf,bench_cycles_per_pair,77
dbf,bench_idle_end_ns,236593
dbf,bench_idle_start_ns,229185
dbf,cell_area_um2,2.37703e+06
dbf,core_area_um2,6.63426e+06
dbf,core_aspect_ratio,1.39947
dbf,die_area_um2,6.74772e+06
dbf,excepted_endpoints,1212
dbf,exceptions,18
dbf,hold_slack_ns,0.049454
dbf,max_delays_ns,47.407
dbf,period_ns,7.407
dbf,power_mw,179.251
dbf,setup_slack_ns,0.148685
dbf,synth_cells,122292
dbf,timed_endpoints,80786
dbf,wire_length_um,1.47059e+07
dbf-eco,bench_cycles_per_pair,77
dbf-eco,bench_idle_end_ns,236593
dbf-eco,bench_idle_start_ns,229185
dbf-eco,cell_area_um2,2.38218e+06
dbf-eco,core_area_um2,6.63426e+06
dbf-eco,core_aspect_ratio,1.39947
dbf-eco,die_area_um2,6.74772e+06
dbf-eco,eco_cells,329
dbf-eco,excepted_endpoints,1278
dbf-eco,exceptions,18
dbf-eco,hold_slack_ns,0.052836
dbf-eco,max_delays_ns,47.407
dbf-eco,period_ns,7.407
dbf-eco,power_mw,179.539
dbf-eco,setup_slack_ns,0.148684
dbf-eco,synth_cells,122602
dbf-eco,timed_endpoints,80966
dbf-eco,wire_length_um,1.47667e+07
