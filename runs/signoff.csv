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
