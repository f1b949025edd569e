name,figure,value
mfs,bench_read_cycles_per_line,2
mfs,bench_read_issue_cycles,4
mfs,bench_write_cycles_per_line,2
mfs,cell_area_um2,12566.3
mfs,core_area_um2,30503.7
mfs,die_area_um2,32248.6
mfs,excepted_endpoints,92
mfs,exceptions,11
mfs,hold_slack_ns,0.009147
mfs,max_delays_ns,0.909
mfs,period_ns,0.909
mfs,power_mw,78.4552
mfs,setup_slack_ns,0.029823
mfs,synth_cells,57173
mfs,timed_endpoints,81790
mfs,wire_length_um,793762
mfs_4800,bench_read_cycles_per_line,2
mfs_4800,bench_read_issue_cycles,4
mfs_4800,bench_write_cycles_per_line,2
mfs_4800,cell_area_um2,12570.8
mfs_4800,core_area_um2,30503.7
mfs_4800,die_area_um2,32248.6
mfs_4800,excepted_endpoints,98
mfs_4800,exceptions,12
mfs_4800,hold_slack_ns,0.006317
mfs_4800,max_delays_ns,1.366
mfs_4800,period_ns,0.833
mfs_4800,power_mw,49.4207
mfs_4800,setup_slack_ns,0.025429
mfs_4800,synth_cells,57156
mfs_4800,timed_endpoints,81892
mfs_4800,wire_length_um,787620
mfs_eco,bench_read_cycles_per_line,2
mfs_eco,bench_read_issue_cycles,4
mfs_eco,bench_write_cycles_per_line,2
mfs_eco,cell_area_um2,12714.8
mfs_eco,core_area_um2,30503.7
mfs_eco,die_area_um2,32248.6
mfs_eco,excepted_endpoints,92
mfs_eco,exceptions,11
mfs_eco,hold_slack_ns,0.009468
mfs_eco,max_delays_ns,0.909
mfs_eco,period_ns,0.909
mfs_eco,power_mw,78.903
mfs_eco,setup_slack_ns,0.02228
mfs_eco,synth_cells,57173
mfs_eco,timed_endpoints,81790
mfs_eco,wire_length_um,797812
