name,figure,value
tfoe,bench_idle_end_ns,20375.9
tfoe,bench_idle_start_ns,375.6
tfoe,bench_lanes,2
tfoe,bench_load_end_ns,150458
tfoe,bench_load_start_ns,65171.8
tfoe,bench_quarter_end_ns,106588
tfoe,bench_quarter_start_ns,21003
tfoe,bench_user_cycles,28813
tfoe,cell_area_um2,18931.7
tfoe,core_area_um2,103028
tfoe,die_area_um2,105879
tfoe,excepted_endpoints,194
tfoe,exceptions,10
tfoe,hold_slack_ns,0.004275
tfoe,max_delays_ns,0.74
tfoe,period_ns,0.74
tfoe,power_mw,38.296
tfoe,setup_slack_ns,0.021858
tfoe,synth_cells,91022
tfoe,timed_endpoints,152587
tfoe,user_cycles_four_lanes,14406.5
tfoe,wire_length_um,1.4804e+06
