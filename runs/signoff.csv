name,figure,value
reorder_buffer,bench_cycles,6299
reorder_buffer,bench_high_water_stk0,1
reorder_buffer,bench_high_water_stk1,1
reorder_buffer,bench_high_water_stk2,1
reorder_buffer,bench_high_water_stk3,1
reorder_buffer,bench_late_cell_edges_max,34
reorder_buffer,bench_latency_core_cycles_max,23
reorder_buffer,bench_latency_core_cycles_min,23
reorder_buffer,bench_latency_ns_max,16.415
reorder_buffer,bench_latency_ns_mean,16.112
reorder_buffer,bench_latency_ns_min,15.76
reorder_buffer,bench_latency_release_core_cycles_max,7
reorder_buffer,bench_latency_release_core_cycles_min,7
reorder_buffer,bench_latency_write_core_cycles_max,13
reorder_buffer,bench_latency_write_core_cycles_min,13
reorder_buffer,bench_ppm_load_min_pct,100
reorder_buffer,bench_release_burst_cycles,512
reorder_buffer,bench_release_gbps,755.3
reorder_buffer,bench_skew_episodes,7
reorder_buffer,bench_sustained_gbps,573.9
reorder_buffer,cell_area_um2,19189.9
reorder_buffer,core_area_um2,106533
reorder_buffer,die_area_um2,108033
reorder_buffer,excepted_endpoints,240
reorder_buffer,exceptions,6
reorder_buffer,hold_slack_ns,0.008137
reorder_buffer,max_delays_ns,0.6
reorder_buffer,period_ns,0.6779
reorder_buffer,power_mw,292.993
reorder_buffer,setup_slack_ns,-0.010864
reorder_buffer,synth_cells,76987
reorder_buffer,timed_endpoints,116412
reorder_buffer,wire_length_um,2.46314e+06
reorder_buffer_eco,bench_cycles,6321
reorder_buffer_eco,bench_high_water_stk0,20
reorder_buffer_eco,bench_high_water_stk1,12
reorder_buffer_eco,bench_high_water_stk2,16
reorder_buffer_eco,bench_high_water_stk3,33
reorder_buffer_eco,bench_latency_core_cycles_max,23
reorder_buffer_eco,bench_latency_core_cycles_min,23
reorder_buffer_eco,bench_latency_ns_max,16.415
reorder_buffer_eco,bench_latency_ns_mean,16.112
reorder_buffer_eco,bench_latency_ns_min,15.76
reorder_buffer_eco,bench_latency_release_core_cycles_max,7
reorder_buffer_eco,bench_latency_release_core_cycles_min,7
reorder_buffer_eco,bench_latency_write_core_cycles_max,13
reorder_buffer_eco,bench_latency_write_core_cycles_min,13
reorder_buffer_eco,bench_ppm_load_min_pct,100
reorder_buffer_eco,bench_release_burst_cycles,512
reorder_buffer_eco,bench_release_gbps,755.3
reorder_buffer_eco,bench_skew_episodes,7
reorder_buffer_eco,bench_sustained_gbps,573.7
reorder_buffer_eco,cell_area_um2,19494.5
reorder_buffer_eco,core_area_um2,106234
reorder_buffer_eco,die_area_um2,109237
reorder_buffer_eco,excepted_endpoints,240
reorder_buffer_eco,exceptions,6
reorder_buffer_eco,hold_slack_ns,0.005442
reorder_buffer_eco,max_delays_ns,0.6
reorder_buffer_eco,period_ns,0.6779
reorder_buffer_eco,power_mw,162.65
reorder_buffer_eco,setup_slack_ns,0.003021
reorder_buffer_eco,synth_cells,75288
reorder_buffer_eco,timed_endpoints,113180
reorder_buffer_eco,wire_length_um,2.50724e+06
stack_channel,bench_cycles,6299
stack_channel,bench_high_water_max,15
stack_channel,bench_high_water_stk0,1
stack_channel,bench_high_water_stk1,1
stack_channel,bench_high_water_stk2,1
stack_channel,bench_high_water_stk3,1
stack_channel,bench_late_cell_edges_max,34
stack_channel,bench_latency_core_cycles_max,23
stack_channel,bench_latency_core_cycles_min,23
stack_channel,bench_latency_ns_max,16.415
stack_channel,bench_latency_ns_mean,16.112
stack_channel,bench_latency_ns_min,15.76
stack_channel,bench_latency_release_core_cycles_max,7
stack_channel,bench_latency_release_core_cycles_min,7
stack_channel,bench_latency_write_core_cycles_max,13
stack_channel,bench_latency_write_core_cycles_min,13
stack_channel,bench_ppm_load_min_pct,100
stack_channel,bench_release_burst_cycles,512
stack_channel,bench_release_gbps,755.3
stack_channel,bench_skew_episodes,7
stack_channel,bench_sustained_gbps,573.9
stack_channel,cell_area_um2,4095.13
stack_channel,core_area_um2,6349.07
stack_channel,die_area_um2,6540.27
stack_channel,excepted_endpoints,104
stack_channel,exceptions,8
stack_channel,hold_slack_ns,0.00727
stack_channel,max_delays_ns,0.6
stack_channel,period_ns,0.6779
stack_channel,power_mw,32.7329
stack_channel,setup_slack_ns,0.017694
stack_channel,synth_cells,18188
stack_channel,timed_endpoints,28938
stack_channel,wire_length_um,154902
