name,figure,value
qrd,bench_local_cycles,14313
qrd,bench_rotation_cells,1
qrd,bench_solve_cycles,945
qrd,bench_tone_interval_cycles,29093
qrd,cell_area_um2,13820.8
qrd,core_area_um2,39293.1
qrd,die_area_um2,41026.4
qrd,excepted_endpoints,168
qrd,exceptions,12
qrd,hold_slack_ns,0.005409
qrd,local_cycle_budget,14313
qrd,max_delays_ns,11
qrd,period_ns,1
qrd,power_mw,58.5421
qrd,setup_slack_ns,0.063565
qrd,synth_cells,70796
qrd,timed_endpoints,79688
qrd,wire_length_um,745556
