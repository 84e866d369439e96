name,figure,value
pce_slice,bench_cycles,17678
pce_slice,bench_engine_mbps,14891
pce_slice,bench_many_short_page_cycles,1052
pce_slice,bench_match_lanes,4
pce_slice,bench_page_cycles,1100
pce_slice,bench_records_page_cycles,1052
pce_slice,bench_short_page_cycles,1051
pce_slice,bench_stored_mbps,12320
pce_slice,bench_zero_page_cycles,1051
pce_slice,cell_area_um2,4744.74
pce_slice,core_area_um2,16496.4
pce_slice,die_area_um2,17058.2
pce_slice,excepted_endpoints,413
pce_slice,exceptions,7
pce_slice,hold_slack_ns,0.011106
pce_slice,max_delays_ns,11
pce_slice,period_ns,1
pce_slice,power_mw,76.1589
pce_slice,setup_slack_ns,0.04841
pce_slice,synth_cells,26650
pce_slice,timed_endpoints,26103
pce_slice,wire_length_um,227639
