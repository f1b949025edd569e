name,figure,value
mfs,bench_read_cycles_per_line,2
mfs,bench_read_issue_cycles,4
mfs,bench_write_cycles_per_line,2
mfs,cell_area_um2,11758.4
mfs,core_area_um2,30503.7
mfs,die_area_um2,32248.6
mfs,excepted_endpoints,92
mfs,exceptions,11
mfs,hold_slack_ns,0.005722
mfs,max_delays_ns,0.909
mfs,period_ns,0.909
mfs,power_mw,77.171
mfs,setup_slack_ns,0.038648
mfs,synth_cells,51680
mfs,timed_endpoints,78720
mfs,wire_length_um,747506
mfs_4800,bench_read_cycles_per_line,2
mfs_4800,bench_read_issue_cycles,4
mfs_4800,bench_write_cycles_per_line,2
mfs_4800,cell_area_um2,11886.5
mfs_4800,core_area_um2,30503.7
mfs_4800,die_area_um2,32248.6
mfs_4800,excepted_endpoints,98
mfs_4800,exceptions,12
mfs_4800,hold_slack_ns,0.002894
mfs_4800,max_delays_ns,1.366
mfs_4800,period_ns,0.833
mfs_4800,power_mw,47.0976
mfs_4800,setup_slack_ns,0.02377
mfs_4800,synth_cells,52020
mfs_4800,timed_endpoints,78822
mfs_4800,wire_length_um,745308
mfs_eco,bench_read_cycles_per_line,2
mfs_eco,bench_read_issue_cycles,4
mfs_eco,bench_write_cycles_per_line,2
mfs_eco,cell_area_um2,11872.1
mfs_eco,core_area_um2,30503.7
mfs_eco,die_area_um2,32248.6
mfs_eco,excepted_endpoints,92
mfs_eco,exceptions,11
mfs_eco,hold_slack_ns,0.007293
mfs_eco,max_delays_ns,0.909
mfs_eco,period_ns,0.909
mfs_eco,power_mw,77.6853
mfs_eco,setup_slack_ns,0.024911
mfs_eco,synth_cells,51680
mfs_eco,timed_endpoints,78720
mfs_eco,wire_length_um,750289
