name,figure,value
mariner_trr,bench_cycles_per_line,272
mariner_trr,bench_paced_cycles_per_line,284.38
mariner_trr,block_power_mw,14.949
mariner_trr,cell_area_um2,7004.28
mariner_trr,core_area_um2,17789.1
mariner_trr,die_area_um2,19001.2
mariner_trr,excepted_endpoints,0
mariner_trr,exceptions,1
mariner_trr,hold_slack_ns,0.007412
mariner_trr,macro_power_change,1.00011
mariner_trr,period_ns,0.888
mariner_trr,power_mw,36.5763
mariner_trr,setup_slack_ns,0.008359
mariner_trr,synth_cells,47501
mariner_trr,timed_endpoints,27276
mariner_trr,wire_length_um,215291
