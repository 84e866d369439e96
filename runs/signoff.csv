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
pce_top,bench_cycles,17678
pce_top,bench_engine_mbps,14891
pce_top,bench_many_short_page_cycles,1052
pce_top,bench_match_lanes,4
pce_top,bench_page_cycles,1100
pce_top,bench_records_page_cycles,1052
pce_top,bench_short_page_cycles,1051
pce_top,bench_stored_mbps,12320
pce_top,bench_zero_page_cycles,1051
pce_top,cell_area_um2,4851.13
pce_top,core_area_um2,97187.7
pce_top,die_area_um2,99138.6
pce_top,excepted_endpoints,509
pce_top,exceptions,12
pce_top,hold_slack_ns,0.010488
pce_top,max_delays_ns,16
pce_top,period_ns,1
pce_top,power_mw,340.858
pce_top,setup_slack_ns,0.054613
pce_top,synth_cells,18657
pce_top,timed_endpoints,27810
pce_top,wire_length_um,399317
