name,figure,value
mfs,bench_read_cycles_per_line,2
mfs,bench_read_issue_cycles,4
mfs,bench_write_cycles_per_line,2
mfs,cell_area_um2,12739.2
mfs,core_area_um2,30503.7
mfs,die_area_um2,32248.6
mfs,excepted_endpoints,98
mfs,exceptions,12
mfs,hold_slack_ns,0.008255
mfs,max_delays_ns,1.518
mfs,period_ns,0.909
mfs,power_mw,80.141
mfs,setup_slack_ns,0.032561
mfs,synth_cells,57169
mfs,timed_endpoints,81800
mfs,wire_length_um,785624
mfs_4800,bench_read_cycles_per_line,2
mfs_4800,bench_read_issue_cycles,4
mfs_4800,bench_write_cycles_per_line,2
mfs_4800,cell_area_um2,12796.6
mfs_4800,core_area_um2,30503.7
mfs_4800,die_area_um2,32248.6
mfs_4800,excepted_endpoints,98
mfs_4800,exceptions,12
mfs_4800,hold_slack_ns,0.00691
mfs_4800,max_delays_ns,1.366
mfs_4800,period_ns,0.833
mfs_4800,power_mw,49.8001
mfs_4800,setup_slack_ns,0.004254
mfs_4800,synth_cells,57634
mfs_4800,timed_endpoints,81902
mfs_4800,wire_length_um,801804
mfs_eco,bench_read_cycles_per_line,2
mfs_eco,bench_read_issue_cycles,4
mfs_eco,bench_write_cycles_per_line,2
mfs_eco,cell_area_um2,12865.5
mfs_eco,core_area_um2,30503.7
mfs_eco,die_area_um2,32248.6
mfs_eco,excepted_endpoints,98
mfs_eco,exceptions,12
mfs_eco,hold_slack_ns,0.008328
mfs_eco,max_delays_ns,1.518
mfs_eco,period_ns,0.909
mfs_eco,power_mw,80.6064
mfs_eco,setup_slack_ns,0.029703
mfs_eco,synth_cells,57169
mfs_eco,timed_endpoints,81800
mfs_eco,wire_length_um,788972
