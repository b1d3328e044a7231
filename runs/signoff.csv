name,figure,value
dbf,bench_cycles_per_pair,77
dbf,bench_idle_end_ns,236593
dbf,bench_idle_start_ns,229185
dbf,cell_area_um2,2.38331e+06
dbf,core_area_um2,6.63217e+06
dbf,core_aspect_ratio,1.39903
dbf,die_area_um2,6.74561e+06
dbf,excepted_endpoints,1196
dbf,exceptions,18
dbf,hold_slack_ns,0.033874
dbf,max_delays_ns,47.407
dbf,period_ns,7.407
dbf,power_mw,176.162
dbf,setup_slack_ns,0.242856
dbf,synth_cells,122354
dbf,timed_endpoints,80793
dbf,wire_length_um,1.44628e+07
dbf-eco,bench_cycles_per_pair,77
dbf-eco,bench_idle_end_ns,236593
dbf-eco,bench_idle_start_ns,229185
dbf-eco,cell_area_um2,2.38896e+06
dbf-eco,core_area_um2,6.63217e+06
dbf-eco,core_aspect_ratio,1.39903
dbf-eco,die_area_um2,6.74561e+06
dbf-eco,eco_cells,321
dbf-eco,excepted_endpoints,1262
dbf-eco,exceptions,18
dbf-eco,hold_slack_ns,0.02926
dbf-eco,max_delays_ns,47.407
dbf-eco,period_ns,7.407
dbf-eco,power_mw,176.455
dbf-eco,setup_slack_ns,0.242856
dbf-eco,synth_cells,122261
dbf-eco,timed_endpoints,80973
dbf-eco,wire_length_um,1.45163e+07
