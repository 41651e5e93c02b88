name,figure,value
rnc,bench_cycles_per_node_test,2.0001
rnc,bench_leaf_cycles_per_node_test,3.3089
rnc,bench_leaf_records_per_cycle,0.9936
rnc,bench_lone_next_fetch_cycles,13
rnc,bench_park_hold_cycles,2
rnc,bench_push_cycles_per_node_test,1.9994
rnc,bench_workload_end_ns,50187.4
rnc,bench_workload_start_ns,14705.3
rnc,cell_area_um2,17593.7
rnc,core_area_um2,60495.4
rnc,die_area_um2,62657.5
rnc,excepted_endpoints,312
rnc,exceptions,14
rnc,hold_slack_ns,0.004016
rnc,max_delays_ns,1.176
rnc,period_ns,1.176
rnc,power_mw,113.262
rnc,setup_slack_ns,0.016887
rnc,synth_cells,113302
rnc,timed_endpoints,65484
rnc,wire_length_um,934731
rnc_b0,b0_changed_cells,1878
rnc_b0,bench_cycles_per_node_test,2.0001
rnc_b0,bench_leaf_cycles_per_node_test,3.3089
rnc_b0,bench_leaf_records_per_cycle,0.9936
rnc_b0,bench_lone_next_fetch_cycles,13
rnc_b0,bench_park_hold_cycles,2
rnc_b0,bench_push_cycles_per_node_test,1.9994
rnc_b0,bench_workload_end_ns,50187.4
rnc_b0,bench_workload_start_ns,14705.3
rnc_b0,cell_area_um2,17748.4
rnc_b0,core_area_um2,60495.4
rnc_b0,die_area_um2,62657.5
rnc_b0,excepted_endpoints,312
rnc_b0,exceptions,14
rnc_b0,hold_slack_ns,0.000894
rnc_b0,max_delays_ns,1.176
rnc_b0,period_ns,1.176
rnc_b0,power_mw,113.401
rnc_b0,setup_slack_ns,0.003469
rnc_b0,synth_cells,125032
rnc_b0,timed_endpoints,65484
rnc_b0,wire_length_um,935341
