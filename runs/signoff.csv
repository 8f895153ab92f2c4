name,figure,value
prec_cluster,bench_iteration_cycles,32
prec_cluster,bench_round_trip_cycles,13
prec_cluster,cell_area_um2,7396.7
prec_cluster,core_area_um2,174874
prec_cluster,die_area_um2,176762
prec_cluster,excepted_endpoints,40
prec_cluster,exceptions,6
prec_cluster,hold_slack_ns,-0.01172
prec_cluster,max_delays_ns,0.943
prec_cluster,period_ns,0.943
prec_cluster,power_mw,221.756
prec_cluster,setup_slack_ns,-0.007273
prec_cluster,synth_cells,34171
prec_cluster,timed_endpoints,40846
prec_cluster,wire_length_um,741044
prec_node,bench_iteration_cycles,32
prec_node,bench_round_trip_cycles,13
prec_node,cell_area_um2,6796.7
prec_node,core_area_um2,21297.9
prec_node,die_area_um2,21933.6
prec_node,excepted_endpoints,0
prec_node,exceptions,2
prec_node,hold_slack_ns,0.011686
prec_node,period_ns,0.943
prec_node,power_mw,50.5018
prec_node,setup_slack_ns,0.022163
prec_node,synth_cells,43121
prec_node,timed_endpoints,21318
prec_node,wire_length_um,305815
prec_node_eco,bench_iteration_cycles,32
prec_node_eco,bench_round_trip_cycles,13
prec_node_eco,cell_area_um2,6838.46
prec_node_eco,core_area_um2,21297.9
prec_node_eco,die_area_um2,21933.6
prec_node_eco,eco_changed_pct,1.0143
prec_node_eco,excepted_endpoints,0
prec_node_eco,exceptions,2
prec_node_eco,hold_slack_ns,0.009285
prec_node_eco,period_ns,0.943
prec_node_eco,power_mw,50.5242
prec_node_eco,setup_slack_ns,0.025259
prec_node_eco,synth_cells,43121
prec_node_eco,timed_endpoints,21318
prec_node_eco,wire_length_um,303605
