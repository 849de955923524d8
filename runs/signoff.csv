name,figure,value
catfish_ixm,bench_cycles,7436
catfish_ixm,bench_entries_per_kcycle,466
catfish_ixm,cell_area_um2,12677.7
catfish_ixm,core_area_um2,55446.6
catfish_ixm,die_area_um2,56733.6
catfish_ixm,excepted_endpoints,13456
catfish_ixm,exceptions,15
catfish_ixm,hold_slack_ns,0.013686
catfish_ixm,max_delays_ns,13
catfish_ixm,period_ns,1
catfish_ixm,power_mw,105.945
catfish_ixm,setup_slack_ns,0.052071
catfish_ixm,synth_cells,60733
catfish_ixm,timed_endpoints,146284
catfish_ixm,wire_length_um,1.10166e+06
