name,figure,value
cde_lane,bench_cycles,38314
cde_lane,bench_mult_columns,9
cde_lane,bench_pair_tests_per_kcycle,846
cde_lane,cell_area_um2,10818.5
cde_lane,core_area_um2,26503.2
cde_lane,die_area_um2,26857.1
cde_lane,excepted_endpoints,0
cde_lane,exceptions,4
cde_lane,hold_slack_ns,0.006236
cde_lane,period_ns,1
cde_lane,power_mw,43.0641
cde_lane,setup_slack_ns,0.008287
cde_lane,synth_cells,75209
cde_lane,timed_endpoints,44264
cde_lane,wire_length_um,490499
cde_node_store,bench_cycles,38314
cde_node_store,bench_mult_columns,9
cde_node_store,bench_pair_tests_per_kcycle,846
cde_node_store,cell_area_um2,3800.22
cde_node_store,core_area_um2,29760.7
cde_node_store,die_area_um2,30139.8
cde_node_store,excepted_endpoints,0
cde_node_store,exceptions,4
cde_node_store,hold_slack_ns,0.001425
cde_node_store,period_ns,1
cde_node_store,power_mw,68.2496
cde_node_store,setup_slack_ns,0.006969
cde_node_store,synth_cells,20637
cde_node_store,timed_endpoints,19404
cde_node_store,wire_length_um,409757
cde_top,bench_cycles,38316
cde_top,bench_mult_columns,9
cde_top,bench_pair_tests_per_kcycle,846
cde_top,cell_area_um2,3443.4
cde_top,core_area_um2,179463
cde_top,die_area_um2,182709
cde_top,excepted_endpoints,1800
cde_top,exceptions,6
cde_top,hold_slack_ns,0.006506
cde_top,max_delays_ns,11
cde_top,pair_tests_per_kcycle_at_12_columns,1128
cde_top,period_ns,1
cde_top,power_mw,263.367
cde_top,setup_slack_ns,0.007851
cde_top,synth_cells,11216
cde_top,timed_endpoints,18626
cde_top,wire_length_um,894789
