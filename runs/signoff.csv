name,figure,value
engine,bench_alloc_latency_cycles,4
engine,bench_busy_end_ns,9692
engine,bench_busy_start_ns,3548
engine,bench_idle_end_ns,14348
engine,bench_idle_start_ns,11348
engine,bench_intake_lines_per_kcycle,1000
engine,bench_line_to_drain_cycles,291
engine,bench_raw_intake_lines_per_kcycle,1000
engine,cell_area_um2,13130
engine,core_area_um2,85969.5
engine,die_area_um2,290761
engine,excepted_endpoints,20087
engine,exceptions,19
engine,hold_slack_ns,0.009967
engine,max_delays_ns,11
engine,period_ns,1
engine,power_mw,311.631
engine,setup_slack_ns,0.03554
engine,synth_cells,40190
engine,timed_endpoints,68511
engine,wire_length_um,2.56279e+06
engine_1100,bench_alloc_latency_cycles,4
engine_1100,bench_busy_end_ns,8995
engine_1100,bench_busy_start_ns,3404
engine_1100,bench_idle_end_ns,13232
engine_1100,bench_idle_start_ns,10502
engine_1100,bench_intake_lines_per_kcycle,1000
engine_1100,bench_line_to_drain_cycles,291
engine_1100,bench_raw_intake_lines_per_kcycle,1000
engine_1100,cell_area_um2,13820.7
engine_1100,core_area_um2,85969.5
engine_1100,die_area_um2,290761
engine_1100,excepted_endpoints,20087
engine_1100,exceptions,19
engine_1100,hold_slack_ns,0.009446
engine_1100,max_delays_ns,10.909
engine_1100,period_ns,0.909
engine_1100,power_mw,341.23
engine_1100,setup_slack_ns,0.008506
engine_1100,synth_cells,40272
engine_1100,timed_endpoints,68511
engine_1100,wire_length_um,2.64764e+06
engine_no_slot,bench_alloc_latency_cycles,4
engine_no_slot,bench_busy_end_ns,9692
engine_no_slot,bench_busy_start_ns,3548
engine_no_slot,bench_idle_end_ns,14348
engine_no_slot,bench_idle_start_ns,11348
engine_no_slot,bench_intake_lines_per_kcycle,1000
engine_no_slot,bench_line_to_drain_cycles,291
engine_no_slot,bench_raw_intake_lines_per_kcycle,1000
engine_no_slot,cell_area_um2,13119.3
engine_no_slot,core_area_um2,85969.5
engine_no_slot,die_area_um2,290761
engine_no_slot,excepted_endpoints,20085
engine_no_slot,exceptions,19
engine_no_slot,hold_slack_ns,0.008281
engine_no_slot,max_delays_ns,11
engine_no_slot,period_ns,1
engine_no_slot,power_mw,311.653
engine_no_slot,setup_slack_ns,0.026238
engine_no_slot,synth_cells,40161
engine_no_slot,timed_endpoints,68503
engine_no_slot,wire_length_um,2.60968e+06
lane,bench_alloc_latency_cycles,4
lane,bench_busy_end_ns,9692
lane,bench_busy_start_ns,3548
lane,bench_idle_end_ns,14348
lane,bench_idle_start_ns,11348
lane,bench_intake_lines_per_kcycle,1000
lane,bench_line_to_drain_cycles,291
lane,bench_raw_intake_lines_per_kcycle,1000
lane,cell_area_um2,5515.31
lane,core_area_um2,22236.4
lane,die_area_um2,22903.3
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.005476
lane,period_ns,1
lane,power_mw,36.2075
lane,setup_slack_ns,0.062988
lane,synth_cells,25464
lane,timed_endpoints,36684
lane,wire_length_um,279828
lane_1100,bench_alloc_latency_cycles,4
lane_1100,bench_busy_end_ns,8995
lane_1100,bench_busy_start_ns,3404
lane_1100,bench_idle_end_ns,13232
lane_1100,bench_idle_start_ns,10502
lane_1100,bench_intake_lines_per_kcycle,1000
lane_1100,bench_line_to_drain_cycles,291
lane_1100,bench_raw_intake_lines_per_kcycle,1000
lane_1100,cell_area_um2,5512.63
lane_1100,core_area_um2,22236.4
lane_1100,die_area_um2,22903.3
lane_1100,excepted_endpoints,0
lane_1100,exceptions,2
lane_1100,hold_slack_ns,0.003176
lane_1100,period_ns,0.909
lane_1100,power_mw,39.5569
lane_1100,setup_slack_ns,0.056219
lane_1100,synth_cells,25443
lane_1100,timed_endpoints,36684
lane_1100,wire_length_um,285482
