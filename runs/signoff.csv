name,figure,value
cde_node_store,bench_cycles,38314
cde_node_store,bench_mult_columns,9
cde_node_store,bench_pair_tests_per_kcycle,846
cde_node_store,cell_area_um2,3793.61
cde_node_store,core_area_um2,29760.7
cde_node_store,die_area_um2,30139.8
cde_node_store,excepted_endpoints,0
cde_node_store,exceptions,4
cde_node_store,hold_slack_ns,0.001201
cde_node_store,period_ns,1
cde_node_store,power_mw,68.3096
cde_node_store,setup_slack_ns,0.010923
cde_node_store,synth_cells,20637
cde_node_store,timed_endpoints,19404
cde_node_store,wire_length_um,415865
