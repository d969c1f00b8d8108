name,figure,value
dcp_slice,bench_dir_write_interval_cycles,1.723
dcp_slice,bench_hit_latency_cycles,7
dcp_slice,bench_requests_per_cycle,0.9922
dcp_slice,cell_area_um2,8379.37
dcp_slice,core_area_um2,21556.8
dcp_slice,die_area_um2,22208.8
dcp_slice,excepted_endpoints,0
dcp_slice,exceptions,2
dcp_slice,hold_slack_ns,0.004564
dcp_slice,period_ns,1.111
dcp_slice,power_mw,36.4513
dcp_slice,setup_slack_ns,0.00423
dcp_slice,synth_cells,47136
dcp_slice,timed_endpoints,45574
dcp_slice,wire_length_um,345160
dcp_slice.b0,bench_dir_write_interval_cycles,1.723
dcp_slice.b0,bench_hit_latency_cycles,7
dcp_slice.b0,bench_requests_per_cycle,0.9905
dcp_slice.b0,cell_area_um2,8409.45
dcp_slice.b0,core_area_um2,21556.8
dcp_slice.b0,die_area_um2,22208.8
dcp_slice.b0,excepted_endpoints,0
dcp_slice.b0,exceptions,2
dcp_slice.b0,hold_slack_ns,0.003372
dcp_slice.b0,period_ns,1.111
dcp_slice.b0,power_mw,36.547
dcp_slice.b0,setup_slack_ns,0.000467
dcp_slice.b0,synth_cells,46888
dcp_slice.b0,timed_endpoints,45180
dcp_slice.b0,wire_length_um,340094
dcp_top,bench_dir_write_interval_cycles,1.723
dcp_top,bench_hit_latency_cycles,7
dcp_top,bench_requests_per_cycle,0.9905
dcp_top,cell_area_um2,5648.09
dcp_top,core_area_um2,114264
dcp_top,die_area_um2,115384
dcp_top,excepted_endpoints,280
dcp_top,exceptions,14
dcp_top,hold_slack_ns,0.007848
dcp_top,max_delays_ns,1.111
dcp_top,period_ns,1.111
dcp_top,power_mw,177.022
dcp_top,setup_slack_ns,0.020357
dcp_top,synth_cells,25123
dcp_top,timed_endpoints,23434
dcp_top,wire_length_um,770535
dcp_top.b0,bench_dir_write_interval_cycles,1.723
dcp_top.b0,bench_hit_latency_cycles,7
dcp_top.b0,bench_requests_per_cycle,0.9905
dcp_top.b0,cell_area_um2,5821.2
dcp_top.b0,core_area_um2,114264
dcp_top.b0,die_area_um2,115384
dcp_top.b0,excepted_endpoints,280
dcp_top.b0,exceptions,14
dcp_top.b0,hold_slack_ns,0.003764
dcp_top.b0,max_delays_ns,1.111
dcp_top.b0,period_ns,1.111
dcp_top.b0,power_mw,177.902
dcp_top.b0,setup_slack_ns,0.006258
dcp_top.b0,synth_cells,25123
dcp_top.b0,timed_endpoints,23434
dcp_top.b0,wire_length_um,770953
