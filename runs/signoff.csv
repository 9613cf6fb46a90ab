name,figure,value
sgs,bench_lanes,2
sgs,bench_query_cycles,128
sgs,bench_reset_order_old_base,17
sgs,bench_reset_order_reset_base,24
sgs,bench_workload_end_ns,10306.1
sgs,bench_workload_start_ns,2548.1
sgs,cell_area_um2,9144.27
sgs,core_area_um2,37630.9
sgs,die_area_um2,39372.1
sgs,excepted_endpoints,692
sgs,exceptions,13
sgs,hold_slack_ns,0.002473
sgs,max_delays_ns,0.943
sgs,period_ns,0.943
sgs,power_mw,66.8884
sgs,query_cycles_at_4_lanes,64
sgs,setup_slack_ns,0.005097
sgs,synth_cells,59292
sgs,timed_endpoints,45978
sgs,wire_length_um,597567
