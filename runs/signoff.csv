name,figure,value
qrd,bench_local_cycles,14313
qrd,bench_rotation_cells,1
qrd,bench_solve_cycles,945
qrd,bench_tone_interval_cycles,29093
qrd,cell_area_um2,14030.8
qrd,core_area_um2,39293.1
qrd,die_area_um2,41026.4
qrd,excepted_endpoints,168
qrd,exceptions,12
qrd,hold_slack_ns,0.005804
qrd,local_cycle_budget,14313
qrd,max_delays_ns,11
qrd,period_ns,1
qrd,power_mw,58.8661
qrd,setup_slack_ns,0.06337
qrd,synth_cells,71210
qrd,timed_endpoints,80036
qrd,wire_length_um,775333
qrd_1200,bench_local_cycles,14313
qrd_1200,bench_rotation_cells,1
qrd_1200,bench_solve_cycles,945
qrd_1200,bench_tone_interval_cycles,29093
qrd_1200,cell_area_um2,14192.3
qrd_1200,core_area_um2,39293.1
qrd_1200,die_area_um2,41026.4
qrd_1200,excepted_endpoints,168
qrd_1200,exceptions,12
qrd_1200,hold_slack_ns,0.006153
qrd_1200,local_cycle_budget,14313
qrd_1200,max_delays_ns,10.833
qrd_1200,period_ns,0.833
qrd_1200,power_mw,66.1959
qrd_1200,setup_slack_ns,0.062433
qrd_1200,synth_cells,71220
qrd_1200,timed_endpoints,80040
qrd_1200,wire_length_um,782045
qrd_eco1,bench_local_cycles,14313
qrd_eco1,bench_rotation_cells,1
qrd_eco1,bench_solve_cycles,945
qrd_eco1,bench_tone_interval_cycles,29093
qrd_eco1,cell_area_um2,14030.8
qrd_eco1,core_area_um2,39293.1
qrd_eco1,die_area_um2,41026.4
qrd_eco1,excepted_endpoints,168
qrd_eco1,exceptions,12
qrd_eco1,hold_slack_ns,0.005804
qrd_eco1,local_cycle_budget,14313
qrd_eco1,max_delays_ns,11
qrd_eco1,period_ns,1
qrd_eco1,power_mw,58.8684
qrd_eco1,setup_slack_ns,0.062443
qrd_eco1,synth_cells,70763
qrd_eco1,timed_endpoints,80044
qrd_eco1,wire_length_um,777147
