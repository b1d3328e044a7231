name,figure,value
dbf,bench_cycles_per_pair,77
dbf,bench_idle_end_ns,236889
dbf,bench_idle_start_ns,229481
dbf,cell_area_um2,2.38946e+06
dbf,core_area_um2,6.6353e+06
dbf,core_aspect_ratio,1.39969
dbf,die_area_um2,6.74877e+06
dbf,excepted_endpoints,1442
dbf,exceptions,18
dbf,hold_slack_ns,0.030502
dbf,max_delays_ns,47.407
dbf,period_ns,7.407
dbf,power_mw,176.636
dbf,setup_slack_ns,0.198082
dbf,synth_cells,122149
dbf,timed_endpoints,81165
dbf,wire_length_um,1.45282e+07
dbf-eco,bench_cycles_per_pair,77
dbf-eco,bench_idle_end_ns,236889
dbf-eco,bench_idle_start_ns,229481
dbf-eco,cell_area_um2,2.39493e+06
dbf-eco,core_area_um2,6.6353e+06
dbf-eco,core_aspect_ratio,1.39969
dbf-eco,die_area_um2,6.74877e+06
dbf-eco,eco_cells,337
dbf-eco,excepted_endpoints,1508
dbf-eco,exceptions,18
dbf-eco,hold_slack_ns,0.044695
dbf-eco,max_delays_ns,47.407
dbf-eco,period_ns,7.407
dbf-eco,power_mw,176.917
dbf-eco,setup_slack_ns,0.19808
dbf-eco,synth_cells,122990
dbf-eco,timed_endpoints,81345
dbf-eco,wire_length_um,1.45789e+07
