name,figure,value
qrd,bench_local_cycles,14313
qrd,bench_rotation_cells,1
qrd,bench_solve_cycles,1637
qrd,bench_tone_interval_cycles,29093
qrd,cell_area_um2,13326.5
qrd,core_area_um2,37497.4
qrd,die_area_um2,39191
qrd,excepted_endpoints,168
qrd,exceptions,12
qrd,hold_slack_ns,0.002729
qrd,local_cycle_budget,14313
qrd,max_delays_ns,11
qrd,period_ns,1
qrd,power_mw,58.6934
qrd,setup_slack_ns,0.023189
qrd,synth_cells,67461
qrd,timed_endpoints,72840
qrd,wire_length_um,686929
