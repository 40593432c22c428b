name,figure,value
cgra_tile,bench_cycles,8395
cgra_tile,bench_ops_per_cycle,6.208
cgra_tile,cell_area_um2,12425.9
cgra_tile,core_area_um2,33287.9
cgra_tile,die_area_um2,33508.3
cgra_tile,excepted_endpoints,656
cgra_tile,exceptions,22
cgra_tile,hold_slack_ns,0.005691
cgra_tile,max_delays_ns,0.9
cgra_tile,period_ns,1
cgra_tile,power_mw,86.0353
cgra_tile,power_outside_macros_mw,16.765
cgra_tile,setup_slack_ns,0.006932
cgra_tile,synth_cells,77504
cgra_tile,timed_endpoints,60525
cgra_tile,wire_length_um,560358
cgra_tile_b0,bench_cycles,8395
cgra_tile_b0,bench_ops_per_cycle,6.208
cgra_tile_b0,cell_area_um2,12425.9
cgra_tile_b0,core_area_um2,33287.9
cgra_tile_b0,die_area_um2,33508.3
cgra_tile_b0,excepted_endpoints,656
cgra_tile_b0,exceptions,22
cgra_tile_b0,hold_slack_ns,0.00569
cgra_tile_b0,max_delays_ns,0.9
cgra_tile_b0,period_ns,1
cgra_tile_b0,power_mw,86.0399
cgra_tile_b0,power_outside_macros_mw,16.7697
cgra_tile_b0,setup_slack_ns,0.006928
cgra_tile_b0,synth_cells,77655
cgra_tile_b0,timed_endpoints,60527
cgra_tile_b0,wire_length_um,561331
