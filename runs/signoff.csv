name,figure,value
kdpd_slice,cell_area_um2,15071.7
kdpd_slice,core_area_um2,39461.2
kdpd_slice,die_area_um2,39922.6
kdpd_slice,excepted_endpoints,0
kdpd_slice,exceptions,2
kdpd_slice,hold_slack_ns,0.009008
kdpd_slice,period_ns,0.74
kdpd_slice,power_mw,85.4956
kdpd_slice,setup_slack_ns,0.002815
kdpd_slice,synth_cells,88388
kdpd_slice,timed_endpoints,85491
kdpd_slice,wire_length_um,759820
kdpd_top,bench_block_cycles,511.1
kdpd_top,bench_lanes,2
kdpd_top,bench_solve_cycles,17918
kdpd_top,block_lane_cycles,1022.2
kdpd_top,cell_area_um2,9688.58
kdpd_top,core_area_um2,388736
kdpd_top,die_area_um2,389902
kdpd_top,excepted_endpoints,7430
kdpd_top,exceptions,18
kdpd_top,hold_slack_ns,0.003241
kdpd_top,max_delays_ns,21.24
kdpd_top,period_ns,0.74
kdpd_top,power_mw,711.208
kdpd_top,setup_slack_ns,0.00618
kdpd_top,synth_cells,34036
kdpd_top,timed_endpoints,92530
kdpd_top,wire_length_um,774709
