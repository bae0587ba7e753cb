name,figure,value
dtp,bench_cycles,5989
dtp,bench_samples_per_cycle,8
dtp,bench_steady_from_ns,14764
dtp,bench_steady_to_ns,32169
dtp,cell_area_um2,1.02349e+06
dtp,core_area_um2,2.54304e+06
dtp,die_area_um2,2.59296e+06
dtp,excepted_endpoints,1420
dtp,exceptions,12
dtp,hold_slack_ns,0.0308
dtp,max_delays_ns,52.142
dtp,period_ns,7.142
dtp,power_mw,68.0338
dtp,setup_slack_ns,0.376312
dtp,synth_cells,57101
dtp,timed_endpoints,40381
dtp,wire_length_um,2.54979e+06
dtp_r1_1,bench_cycles,5989
dtp_r1_1,bench_samples_per_cycle,8
dtp_r1_1,bench_steady_from_ns,14764
dtp_r1_1,bench_steady_to_ns,32169
dtp_r1_1,cell_area_um2,1.02349e+06
dtp_r1_1,core_area_um2,2.54304e+06
dtp_r1_1,die_area_um2,2.59296e+06
dtp_r1_1,excepted_endpoints,1420
dtp_r1_1,exceptions,12
dtp_r1_1,hold_slack_ns,0.030975
dtp_r1_1,max_delays_ns,52.142
dtp_r1_1,period_ns,7.142
dtp_r1_1,power_mw,68.0407
dtp_r1_1,setup_slack_ns,0.376972
dtp_r1_1,synth_cells,57130
dtp_r1_1,timed_endpoints,40381
dtp_r1_1,wire_length_um,2.56051e+06
dtp_r1_2,bench_cycles,5989
dtp_r1_2,bench_samples_per_cycle,8
dtp_r1_2,bench_steady_from_ns,14764
dtp_r1_2,bench_steady_to_ns,32169
dtp_r1_2,cell_area_um2,1.02469e+06
dtp_r1_2,core_area_um2,2.1505e+06
dtp_r1_2,die_area_um2,2.19644e+06
dtp_r1_2,excepted_endpoints,1418
dtp_r1_2,exceptions,12
dtp_r1_2,hold_slack_ns,0.050611
dtp_r1_2,max_delays_ns,52.142
dtp_r1_2,period_ns,7.142
dtp_r1_2,power_mw,68.9424
dtp_r1_2,setup_slack_ns,0.538591
dtp_r1_2,synth_cells,57130
dtp_r1_2,timed_endpoints,40380
dtp_r1_2,wire_length_um,2.49956e+06
dtp_r1_3,bench_cycles,6852
dtp_r1_3,bench_samples_per_cycle,8
dtp_r1_3,bench_steady_from_ns,14664
dtp_r1_3,bench_steady_to_ns,29895
dtp_r1_3,cell_area_um2,1.02793e+06
dtp_r1_3,core_area_um2,2.1505e+06
dtp_r1_3,die_area_um2,2.19644e+06
dtp_r1_3,excepted_endpoints,1418
dtp_r1_3,exceptions,12
dtp_r1_3,hold_slack_ns,0.030441
dtp_r1_3,max_delays_ns,51.25
dtp_r1_3,period_ns,6.25
dtp_r1_3,power_mw,75.287
dtp_r1_3,setup_slack_ns,0.037675
dtp_r1_3,synth_cells,57130
dtp_r1_3,timed_endpoints,40380
dtp_r1_3,wire_length_um,2.51572e+06
dtp_r1_4,bench_cycles,6852
dtp_r1_4,bench_samples_per_cycle,8
dtp_r1_4,bench_steady_from_ns,14664
dtp_r1_4,bench_steady_to_ns,29895
dtp_r1_4,cell_area_um2,1.02911e+06
dtp_r1_4,core_area_um2,2.1505e+06
dtp_r1_4,die_area_um2,2.19644e+06
dtp_r1_4,excepted_endpoints,1418
dtp_r1_4,exceptions,12
dtp_r1_4,hold_slack_ns,0.030441
dtp_r1_4,max_delays_ns,51.25
dtp_r1_4,period_ns,6.25
dtp_r1_4,power_mw,75.3059
dtp_r1_4,setup_slack_ns,0.035791
dtp_r1_4,synth_cells,57168
dtp_r1_4,timed_endpoints,40404
dtp_r1_4,wire_length_um,2.52297e+06
