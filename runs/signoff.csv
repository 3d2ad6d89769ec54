name,figure,value
acl_bank,bench_cycles,20669
acl_bank,bench_lookup_rate_permille,875
acl_bank,cell_area_um2,4334.98
acl_bank,core_area_um2,51036.4
acl_bank,die_area_um2,51300
acl_bank,excepted_endpoints,0
acl_bank,exceptions,2
acl_bank,hold_slack_ns,-0.015611
acl_bank,period_ns,1
acl_bank,power_mw,98.6939
acl_bank,setup_slack_ns,-0.012109
acl_bank,synth_cells,20285
acl_bank,timed_endpoints,24884
acl_bank,wire_length_um,538730
