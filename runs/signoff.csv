name,figure,value
atu_part,bench_cycles,2224
atu_part,bench_lane_ops_per_cycle,8
atu_part,bench_latency_cycles,9
atu_part,bench_shift_window_from_ns,26255.2
atu_part,bench_shift_window_to_ns,28255.2
atu_part,cell_area_um2,2150.03
atu_part,core_area_um2,8091.54
atu_part,die_area_um2,8289.82
atu_part,die_aspect,1.4
atu_part,excepted_endpoints,868
atu_part,exceptions,9
atu_part,hold_slack_ns,0.004981
atu_part,max_delays_ns,1.111
atu_part,period_ns,1.111
atu_part,power_mw,19.6
atu_part,setup_slack_ns,0.022046
atu_part,synth_cells,13603
atu_part,timed_endpoints,10090
atu_part,wire_length_um,89940.8
atu_part-shift,bench_cycles,1815
atu_part-shift,bench_lane_ops_per_cycle,8
atu_part-shift,bench_latency_cycles,9
atu_part-shift,bench_shift_window_from_ns,26255.2
atu_part-shift,bench_shift_window_to_ns,28255.2
atu_part-shift,cell_area_um2,2150.03
atu_part-shift,core_area_um2,8091.54
atu_part-shift,die_area_um2,8289.82
atu_part-shift,die_aspect,1.4
atu_part-shift,excepted_endpoints,868
atu_part-shift,exceptions,9
atu_part-shift,hold_slack_ns,0.004981
atu_part-shift,max_delays_ns,1.111
atu_part-shift,period_ns,1.111
atu_part-shift,power_mw,5.05351
atu_part-shift,setup_slack_ns,0.022046
atu_part-shift,synth_cells,13603
atu_part-shift,timed_endpoints,10090
atu_part-shift,wire_length_um,89940.8
atu_top,bench_cycles,2224
atu_top,bench_lane_ops_per_cycle,8
atu_top,bench_latency_cycles,9
atu_top,bench_shift_window_from_ns,26255.2
atu_top,bench_shift_window_to_ns,28255.2
atu_top,cell_area_um2,4772.73
atu_top,core_area_um2,95898.9
atu_top,die_area_um2,95898.9
atu_top,excepted_endpoints,2379
atu_top,exceptions,16
atu_top,hold_slack_ns,0.005517
atu_top,max_delays_ns,6.111
atu_top,period_ns,1.111
atu_top,power_mw,176.328
atu_top,setup_slack_ns,0.027052
atu_top,synth_cells,26111
atu_top,timed_endpoints,22031
atu_top,wire_length_um,589957
atu_top-shift,bench_cycles,1815
atu_top-shift,bench_lane_ops_per_cycle,8
atu_top-shift,bench_latency_cycles,9
atu_top-shift,bench_shift_window_from_ns,26255.2
atu_top-shift,bench_shift_window_to_ns,28255.2
atu_top-shift,cell_area_um2,4772.73
atu_top-shift,core_area_um2,95898.9
atu_top-shift,die_area_um2,95898.9
atu_top-shift,excepted_endpoints,2379
atu_top-shift,exceptions,16
atu_top-shift,hold_slack_ns,0.005517
atu_top-shift,max_delays_ns,6.111
atu_top-shift,period_ns,1.111
atu_top-shift,power_mw,51.2165
atu_top-shift,setup_slack_ns,0.027052
atu_top-shift,synth_cells,26111
atu_top-shift,timed_endpoints,22031
atu_top-shift,wire_length_um,589957
