name,figure,value
qrd,bench_local_cycles,14313
qrd,bench_rotation_cells,1
qrd,bench_solve_cycles,945
qrd,bench_tone_interval_cycles,29093
qrd,cell_area_um2,14097.2
qrd,core_area_um2,39293.1
qrd,die_area_um2,41026.4
qrd,excepted_endpoints,168
qrd,exceptions,12
qrd,hold_slack_ns,0.005134
qrd,local_cycle_budget,14313
qrd,max_delays_ns,11
qrd,period_ns,1
qrd,power_mw,59.0735
qrd,setup_slack_ns,0.07147
qrd,synth_cells,70417
qrd,timed_endpoints,80156
qrd,wire_length_um,788472
qrd_1200,bench_local_cycles,14313
qrd_1200,bench_rotation_cells,1
qrd_1200,bench_solve_cycles,945
qrd_1200,bench_tone_interval_cycles,29093
qrd_1200,cell_area_um2,14257.7
qrd_1200,core_area_um2,39293.1
qrd_1200,die_area_um2,41026.4
qrd_1200,excepted_endpoints,168
qrd_1200,exceptions,12
qrd_1200,hold_slack_ns,0.00519
qrd_1200,local_cycle_budget,14313
qrd_1200,max_delays_ns,10.833
qrd_1200,period_ns,0.833
qrd_1200,power_mw,66.1397
qrd_1200,setup_slack_ns,0.060349
qrd_1200,synth_cells,71283
qrd_1200,timed_endpoints,80160
qrd_1200,wire_length_um,786520
qrd_eco1,bench_local_cycles,14313
qrd_eco1,bench_rotation_cells,1
qrd_eco1,bench_solve_cycles,945
qrd_eco1,bench_tone_interval_cycles,29093
qrd_eco1,cell_area_um2,14097.2
qrd_eco1,core_area_um2,39293.1
qrd_eco1,die_area_um2,41026.4
qrd_eco1,excepted_endpoints,168
qrd_eco1,exceptions,12
qrd_eco1,hold_slack_ns,0.005134
qrd_eco1,local_cycle_budget,14313
qrd_eco1,max_delays_ns,11
qrd_eco1,period_ns,1
qrd_eco1,power_mw,59.0753
qrd_eco1,setup_slack_ns,0.07135
qrd_eco1,synth_cells,70607
qrd_eco1,timed_endpoints,80164
qrd_eco1,wire_length_um,790200
