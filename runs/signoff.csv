name,figure,value
acl_bank,bench_cycles,20669
acl_bank,bench_lookup_rate_permille,875
acl_bank,cell_area_um2,4857.06
acl_bank,core_area_um2,51036.4
acl_bank,die_area_um2,51300
acl_bank,excepted_endpoints,0
acl_bank,exceptions,2
acl_bank,hold_slack_ns,0.006373
acl_bank,period_ns,1
acl_bank,power_mw,68.9036
acl_bank,setup_slack_ns,0.024811
acl_bank,synth_cells,20285
acl_bank,timed_endpoints,24884
acl_bank,wire_length_um,548957
acl_top,bench_chain_end_ns,13284
acl_top,bench_chain_start_ns,4975
acl_top,bench_cycles,13498
acl_top,bench_latency_cycles,10
acl_top,bench_lookup_rate_permille,875
acl_top,cell_area_um2,4054.38
acl_top,core_area_um2,485466
acl_top,die_area_um2,486640
acl_top,excepted_endpoints,1450
acl_top,exceptions,10
acl_top,hold_slack_ns,0.009957
acl_top,max_delays_ns,1
acl_top,period_ns,1
acl_top,power_mw,566.568
acl_top,setup_slack_ns,0.003324
acl_top,synth_cells,17526
acl_top,timed_endpoints,21496
acl_top,wire_length_um,744755
