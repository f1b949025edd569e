name,figure,value
mfs,bench_read_cycles_per_line,2
mfs,bench_read_issue_cycles,4
mfs,bench_write_cycles_per_line,2
mfs,cell_area_um2,11758.3
mfs,core_area_um2,30503.7
mfs,die_area_um2,32248.6
mfs,excepted_endpoints,92
mfs,exceptions,11
mfs,hold_slack_ns,0.005722
mfs,max_delays_ns,0.909
mfs,period_ns,0.909
mfs,setup_slack_ns,0.038648
mfs,synth_cells,51680
mfs,timed_endpoints,78720
mfs,wire_length_um,747487
