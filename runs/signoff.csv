name,figure,value
dgr_tile,bench_tile_latency_cycles,13
dgr_tile,cell_area_um2,3361.9
dgr_tile,core_area_um2,5321.41
dgr_tile,die_area_um2,5651.27
dgr_tile,excepted_endpoints,0
dgr_tile,exceptions,2
dgr_tile,hold_slack_ns,0.008295
dgr_tile,period_ns,0.909
dgr_tile,power_mw,11.7985
dgr_tile,setup_slack_ns,0.019511
dgr_tile,synth_cells,19482
dgr_tile,timed_endpoints,13572
dgr_tile,wire_length_um,95336.8
dgr_tile_leakage,bench_tile_latency_cycles,13
dgr_tile_leakage,cell_area_um2,3346.36
dgr_tile_leakage,core_area_um2,5321.41
dgr_tile_leakage,die_area_um2,5651.27
dgr_tile_leakage,excepted_endpoints,0
dgr_tile_leakage,exceptions,2
dgr_tile_leakage,hold_slack_ns,0.008465
dgr_tile_leakage,period_ns,0.909
dgr_tile_leakage,power_mw,11.7475
dgr_tile_leakage,setup_slack_ns,0.010653
dgr_tile_leakage,synth_cells,19482
dgr_tile_leakage,timed_endpoints,13572
dgr_tile_leakage,wire_length_um,95316.1
dgr_top,bench_cycles_per_visibility,4.01
dgr_top,bench_cycles_per_visibility_crowded,7.72
dgr_top,bench_cycles_per_visibility_gaussian_uniform,5.1
dgr_top,bench_cycles_per_visibility_random_order,4.12
dgr_top,bench_cycles_per_visibility_sorted,8.06
dgr_top,bench_cycles_per_visibility_spread,4
dgr_top,bench_cycles_per_visibility_two_tiles_one_pair,4
dgr_top,bench_lanes,4
dgr_top,bench_workload_end_ns,4041.9
dgr_top,bench_workload_start_ns,1651.2
dgr_top,cell_area_um2,16589.8
dgr_top,core_area_um2,205409
dgr_top,cycles_per_visibility_x_lanes,16.04
dgr_top,die_area_um2,209443
dgr_top,excepted_endpoints,4
dgr_top,exceptions,6
dgr_top,hold_slack_ns,0.001169
dgr_top,max_delays_ns,0.909
dgr_top,period_ns,0.909
dgr_top,power_mw,283.445
dgr_top,setup_slack_ns,0.010393
dgr_top,synth_cells,67457
dgr_top,timed_endpoints,79296
dgr_top,wire_length_um,2.02989e+06
dgr_top_leakage,bench_cycles_per_visibility,4.01
dgr_top_leakage,bench_cycles_per_visibility_crowded,7.72
dgr_top_leakage,bench_cycles_per_visibility_gaussian_uniform,5.1
dgr_top_leakage,bench_cycles_per_visibility_random_order,4.12
dgr_top_leakage,bench_cycles_per_visibility_sorted,8.06
dgr_top_leakage,bench_cycles_per_visibility_spread,4
dgr_top_leakage,bench_cycles_per_visibility_two_tiles_one_pair,4
dgr_top_leakage,bench_lanes,4
dgr_top_leakage,bench_workload_end_ns,4041.9
dgr_top_leakage,bench_workload_start_ns,1651.2
dgr_top_leakage,cell_area_um2,16589.8
dgr_top_leakage,core_area_um2,205409
dgr_top_leakage,cycles_per_visibility_x_lanes,16.04
dgr_top_leakage,die_area_um2,209443
dgr_top_leakage,excepted_endpoints,4
dgr_top_leakage,exceptions,6
dgr_top_leakage,hold_slack_ns,0.001169
dgr_top_leakage,max_delays_ns,0.909
dgr_top_leakage,period_ns,0.909
dgr_top_leakage,power_mw,283.364
dgr_top_leakage,setup_slack_ns,0.01007
dgr_top_leakage,synth_cells,67457
dgr_top_leakage,timed_endpoints,79296
dgr_top_leakage,wire_length_um,2.02989e+06
