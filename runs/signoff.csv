name,figure,value
tfoe,bench_idle_end_ns,20375.9
tfoe,bench_idle_start_ns,375.6
tfoe,bench_lanes,2
tfoe,bench_load_end_ns,150458
tfoe,bench_load_start_ns,65171.8
tfoe,bench_quarter_end_ns,106588
tfoe,bench_quarter_start_ns,21003
tfoe,bench_user_cycles,28813
tfoe,cell_area_um2,19847.2
tfoe,core_area_um2,103028
tfoe,die_area_um2,105879
tfoe,excepted_endpoints,196
tfoe,exceptions,10
tfoe,hold_slack_ns,0.003141
tfoe,max_delays_ns,0.74
tfoe,period_ns,0.74
tfoe,power_mw,43.5214
tfoe,setup_slack_ns,0.08291
tfoe,synth_cells,91945
tfoe,timed_endpoints,152593
tfoe,user_cycles_four_lanes,14406.5
tfoe,wire_length_um,1.58684e+06
tfoe_1500,bench_idle_end_ns,20375.9
tfoe_1500,bench_idle_start_ns,375.6
tfoe_1500,bench_lanes,2
tfoe_1500,bench_load_end_ns,150458
tfoe_1500,bench_load_start_ns,65171.8
tfoe_1500,bench_quarter_end_ns,106588
tfoe_1500,bench_quarter_start_ns,21003
tfoe_1500,bench_user_cycles,28813
tfoe_1500,cell_area_um2,19847.2
tfoe_1500,core_area_um2,103028
tfoe_1500,die_area_um2,105879
tfoe_1500,excepted_endpoints,196
tfoe_1500,exceptions,10
tfoe_1500,hold_slack_ns,0.003141
tfoe_1500,max_delays_ns,0.6667
tfoe_1500,period_ns,0.6667
tfoe_1500,power_mw,48.0516
tfoe_1500,setup_slack_ns,0.00961
tfoe_1500,synth_cells,91945
tfoe_1500,timed_endpoints,152593
tfoe_1500,user_cycles_four_lanes,14406.5
tfoe_1500,users_per_slot,26.0286
tfoe_1500,wire_length_um,1.58684e+06
