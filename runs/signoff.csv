name,figure,value
mariner_trr,bench_cycles_per_line,272
mariner_trr,bench_paced_cycles_per_line,284.38
mariner_trr,cell_area_um2,7240.95
mariner_trr,core_area_um2,17789.1
mariner_trr,die_area_um2,19001.2
mariner_trr,excepted_endpoints,0
mariner_trr,exceptions,1
mariner_trr,hold_slack_ns,0.007364
mariner_trr,period_ns,0.888
mariner_trr,power_mw,39.098
mariner_trr,setup_slack_ns,0.006235
mariner_trr,synth_cells,47781
mariner_trr,timed_endpoints,27130
mariner_trr,wire_length_um,217094
mariner_trr_eco,bench_cycles_per_line,272
mariner_trr_eco,bench_paced_cycles_per_line,284.38
mariner_trr_eco,cell_area_um2,7264.6
mariner_trr_eco,core_area_um2,17789.1
mariner_trr_eco,die_area_um2,19001.2
mariner_trr_eco,excepted_endpoints,0
mariner_trr_eco,exceptions,1
mariner_trr_eco,hold_slack_ns,0.007431
mariner_trr_eco,period_ns,0.888
mariner_trr_eco,power_mw,39.154
mariner_trr_eco,setup_slack_ns,0.006235
mariner_trr_eco,synth_cells,48181
mariner_trr_eco,timed_endpoints,27250
mariner_trr_eco,wire_length_um,219455
