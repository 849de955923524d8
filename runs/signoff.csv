name,figure,value
catfish_ixm,bench_cycles,7436
catfish_ixm,bench_entries_per_kcycle,466
catfish_ixm,cell_area_um2,12585.5
catfish_ixm,core_area_um2,55446.6
catfish_ixm,die_area_um2,56733.6
catfish_ixm,excepted_endpoints,13424
catfish_ixm,exceptions,15
catfish_ixm,hold_slack_ns,0.007246
catfish_ixm,max_delays_ns,11
catfish_ixm,period_ns,1
catfish_ixm,power_mw,66.8244
catfish_ixm,setup_slack_ns,0.052029
catfish_ixm,synth_cells,60950
catfish_ixm,timed_endpoints,146250
catfish_ixm,wire_length_um,1.04143e+06
catfish_ixm-compact,bench_cycles,7436
catfish_ixm-compact,bench_entries_per_kcycle,466
catfish_ixm-compact,cell_area_um2,12573.7
catfish_ixm-compact,core_area_um2,37340.5
catfish_ixm-compact,die_area_um2,38290.7
catfish_ixm-compact,excepted_endpoints,13588
catfish_ixm-compact,exceptions,15
catfish_ixm-compact,hold_slack_ns,0.012417
catfish_ixm-compact,max_delays_ns,11
catfish_ixm-compact,period_ns,1
catfish_ixm-compact,power_mw,66.8127
catfish_ixm-compact,setup_slack_ns,0.061129
catfish_ixm-compact,synth_cells,60950
catfish_ixm-compact,timed_endpoints,146414
catfish_ixm-compact,wire_length_um,1.029e+06
