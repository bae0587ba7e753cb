name,figure,value
dtp,bench_cycles,5989
dtp,bench_samples_per_cycle,8
dtp,bench_steady_from_ns,14764
dtp,bench_steady_to_ns,32169
dtp,cell_area_um2,1.00082e+06
dtp,core_area_um2,2.54304e+06
dtp,die_area_um2,2.59296e+06
dtp,excepted_endpoints,1426
dtp,exceptions,12
dtp,hold_slack_ns,0.004802
dtp,max_delays_ns,52.142
dtp,period_ns,7.142
dtp,power_mw,67.6463
dtp,setup_slack_ns,-0.060424
dtp,synth_cells,57687
dtp,timed_endpoints,39592
dtp,wire_length_um,2.51325e+06
