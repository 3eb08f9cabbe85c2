name,figure,value
npu_cluster,bench_cycles,7715
npu_cluster,bench_lanes,12
npu_cluster,bench_layer_end_ns,7847.7
npu_cluster,bench_layer_start_ns,569.3
npu_cluster,bench_tile_pairs_per_kcycle,23293
npu_cluster,cell_area_um2,3289.5
npu_cluster,core_area_um2,120004
npu_cluster,die_area_um2,121728
npu_cluster,excepted_endpoints,190
npu_cluster,exceptions,9
npu_cluster,hold_slack_ns,0.003291
npu_cluster,max_delays_ns,0.9434
npu_cluster,multicycles,3
npu_cluster,pairs_per_lane_per_kcycle,1941.08
npu_cluster,period_ns,0.9434
npu_cluster,power_mw,283.557
npu_cluster,setup_slack_ns,0.041791
npu_cluster,synth_cells,10035
npu_cluster,timed_endpoints,22006
npu_cluster,wire_length_um,641944
npu_tile,bench_cycles,7715
npu_tile,bench_lanes,12
npu_tile,bench_layer_end_ns,7847.7
npu_tile,bench_layer_start_ns,569.3
npu_tile,bench_tile_pairs_per_kcycle,23293
npu_tile,cell_area_um2,5310.66
npu_tile,core_area_um2,18989
npu_tile,die_area_um2,19595.5
npu_tile,excepted_endpoints,0
npu_tile,exceptions,2
npu_tile,hold_slack_ns,0.009246
npu_tile,period_ns,0.9434
npu_tile,power_mw,63.2402
npu_tile,setup_slack_ns,0.020449
npu_tile,synth_cells,37312
npu_tile,timed_endpoints,21690
npu_tile,wire_length_um,261555
