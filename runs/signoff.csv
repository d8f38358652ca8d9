name,figure,value
sad_cluster,bench_cycles,3116
sad_cluster,bench_request_latency_cycles,6
sad_cluster,bench_slice_throughput_pct,100
sad_cluster,cell_area_um2,4374
sad_cluster,core_area_um2,64873.5
sad_cluster,die_area_um2,66033.5
sad_cluster,excepted_endpoints,20
sad_cluster,exceptions,9
sad_cluster,hold_slack_ns,0.009317
sad_cluster,max_delays_ns,0.909
sad_cluster,period_ns,0.909
sad_cluster,power_mw,112.102
sad_cluster,setup_slack_ns,0.010185
sad_cluster,synth_cells,20639
sad_cluster,timed_endpoints,36677
sad_cluster,wire_length_um,352170
sad_slice,bench_cycles,3116
sad_slice,bench_request_latency_cycles,6
sad_slice,bench_slice_throughput_pct,100
sad_slice,cell_area_um2,5149.45
sad_slice,core_area_um2,9644.47
sad_slice,die_area_um2,10120.7
sad_slice,excepted_endpoints,44
sad_slice,exceptions,5
sad_slice,hold_slack_ns,0.008105
sad_slice,max_delays_ns,0.909
sad_slice,period_ns,0.909
sad_slice,power_mw,26.3139
sad_slice,setup_slack_ns,0.004201
sad_slice,synth_cells,25409
sad_slice,timed_endpoints,42197
sad_slice,wire_length_um,184708
