name,figure,value
catfish_ixm,bench_cycles,7436
catfish_ixm,bench_entries_per_kcycle,466
catfish_ixm,cell_area_um2,12495.7
catfish_ixm,core_area_um2,55446.6
catfish_ixm,die_area_um2,56733.6
catfish_ixm,excepted_endpoints,13408
catfish_ixm,exceptions,15
catfish_ixm,hold_slack_ns,0.001819
catfish_ixm,max_delays_ns,13
catfish_ixm,period_ns,1
catfish_ixm,power_mw,66.5853
catfish_ixm,setup_slack_ns,0.046095
catfish_ixm,synth_cells,60920
catfish_ixm,timed_endpoints,146234
catfish_ixm,wire_length_um,1.02279e+06
catfish_ixm-compact,bench_cycles,7436
catfish_ixm-compact,bench_entries_per_kcycle,466
catfish_ixm-compact,cell_area_um2,12587.8
catfish_ixm-compact,core_area_um2,37340.5
catfish_ixm-compact,die_area_um2,38290.7
catfish_ixm-compact,excepted_endpoints,13648
catfish_ixm-compact,exceptions,15
catfish_ixm-compact,hold_slack_ns,0.013282
catfish_ixm-compact,max_delays_ns,13
catfish_ixm-compact,period_ns,1
catfish_ixm-compact,power_mw,67.4339
catfish_ixm-compact,setup_slack_ns,0.056881
catfish_ixm-compact,synth_cells,60920
catfish_ixm-compact,timed_endpoints,146474
catfish_ixm-compact,wire_length_um,1.05909e+06
