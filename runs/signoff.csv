name,figure,value
sqe_slice,bench_dispatch_permille,1000
sqe_slice,bench_doorbell_latency_cycles,11
sqe_slice,bench_ingress_permille,1000
sqe_slice,bench_stream_fetch_permille,490
sqe_slice,bench_stream_pick_wait_cycles,14
sqe_slice,cell_area_um2,7385.35
sqe_slice,core_area_um2,20865.7
sqe_slice,die_area_um2,20943.9
sqe_slice,excepted_endpoints,308
sqe_slice,exceptions,8
sqe_slice,hold_slack_ns,0.012013
sqe_slice,max_delays_ns,11.111
sqe_slice,period_ns,1.111
sqe_slice,power_mw,36.0652
sqe_slice,setup_slack_ns,0.007894
sqe_slice,synth_cells,47261
sqe_slice,timed_endpoints,29274
sqe_slice,wire_length_um,417146
sqe_top,bench_dispatch_permille,1000
sqe_top,bench_doorbell_latency_cycles,11
sqe_top,bench_ingress_permille,1000
sqe_top,bench_stream_fetch_permille,490
sqe_top,bench_stream_pick_wait_cycles,14
sqe_top,cell_area_um2,5543.01
sqe_top,core_area_um2,216653
sqe_top,die_area_um2,217035
sqe_top,excepted_endpoints,332
sqe_top,exceptions,14
sqe_top,hold_slack_ns,0.012084
sqe_top,max_delays_ns,11.111
sqe_top,period_ns,1.111
sqe_top,power_mw,301.921
sqe_top,setup_slack_ns,0.016547
sqe_top,synth_cells,25287
sqe_top,timed_endpoints,36134
sqe_top,wire_length_um,592835
