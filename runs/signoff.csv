name,figure,value
pce_slice,bench_cycles,18553
pce_slice,bench_engine_mbps,14879
pce_slice,bench_many_short_page_cycles,1053
pce_slice,bench_match_lanes,4
pce_slice,bench_page_cycles,1101
pce_slice,bench_records_page_cycles,1052
pce_slice,bench_short_page_cycles,1052
pce_slice,bench_stored_mbps,12313
pce_slice,bench_zero_page_cycles,1052
pce_slice,cell_area_um2,4154.83
pce_slice,core_area_um2,15634.2
pce_slice,die_area_um2,16181.2
pce_slice,excepted_endpoints,413
pce_slice,exceptions,7
pce_slice,hold_slack_ns,0.008294
pce_slice,max_delays_ns,11
pce_slice,period_ns,1
pce_slice,power_mw,75.887
pce_slice,setup_slack_ns,0.054184
pce_slice,synth_cells,21824
pce_slice,timed_endpoints,26103
pce_slice,wire_length_um,216712
pce_slice_1100,bench_cycles,19552
pce_slice_1100,bench_engine_mbps,14893
pce_slice_1100,bench_many_short_page_cycles,1053
pce_slice_1100,bench_match_lanes,4
pce_slice_1100,bench_page_cycles,1100
pce_slice_1100,bench_records_page_cycles,1053
pce_slice_1100,bench_short_page_cycles,1053
pce_slice_1100,bench_stored_mbps,12344
pce_slice_1100,bench_zero_page_cycles,1052
pce_slice_1100,cell_area_um2,4274.26
pce_slice_1100,core_area_um2,15634.2
pce_slice_1100,die_area_um2,16181.2
pce_slice_1100,excepted_endpoints,465
pce_slice_1100,exceptions,7
pce_slice_1100,hold_slack_ns,0.013151
pce_slice_1100,max_delays_ns,10.909
pce_slice_1100,period_ns,0.909
pce_slice_1100,power_mw,83.3084
pce_slice_1100,setup_slack_ns,0.055799
pce_slice_1100,synth_cells,22337
pce_slice_1100,timed_endpoints,26207
pce_slice_1100,wire_length_um,232806
pce_slice_eco1,bench_cycles,19153
pce_slice_eco1,bench_engine_mbps,14879
pce_slice_eco1,bench_many_short_page_cycles,1053
pce_slice_eco1,bench_match_lanes,4
pce_slice_eco1,bench_page_cycles,1101
pce_slice_eco1,bench_records_page_cycles,1052
pce_slice_eco1,bench_short_page_cycles,1052
pce_slice_eco1,bench_stored_mbps,12313
pce_slice_eco1,bench_zero_page_cycles,1052
pce_slice_eco1,cell_area_um2,4180.36
pce_slice_eco1,core_area_um2,15634.2
pce_slice_eco1,die_area_um2,16181.2
pce_slice_eco1,excepted_endpoints,465
pce_slice_eco1,exceptions,7
pce_slice_eco1,hold_slack_ns,0.007844
pce_slice_eco1,max_delays_ns,11
pce_slice_eco1,period_ns,1
pce_slice_eco1,power_mw,75.8252
pce_slice_eco1,setup_slack_ns,0.04938
pce_slice_eco1,synth_cells,22128
pce_slice_eco1,timed_endpoints,26207
pce_slice_eco1,wire_length_um,220560
pce_slice_r13,bench_cycles,19552
pce_slice_r13,bench_engine_mbps,14893
pce_slice_r13,bench_many_short_page_cycles,1053
pce_slice_r13,bench_match_lanes,4
pce_slice_r13,bench_page_cycles,1100
pce_slice_r13,bench_records_page_cycles,1053
pce_slice_r13,bench_short_page_cycles,1053
pce_slice_r13,bench_stored_mbps,12344
pce_slice_r13,bench_zero_page_cycles,1052
pce_slice_r13,cell_area_um2,4225.36
pce_slice_r13,core_area_um2,15634.2
pce_slice_r13,die_area_um2,16181.2
pce_slice_r13,excepted_endpoints,465
pce_slice_r13,exceptions,7
pce_slice_r13,hold_slack_ns,0.014957
pce_slice_r13,max_delays_ns,10.909
pce_slice_r13,period_ns,0.909
pce_slice_r13,power_mw,83.2638
pce_slice_r13,setup_slack_ns,0.030531
pce_slice_r13,synth_cells,22337
pce_slice_r13,timed_endpoints,26207
pce_slice_r13,wire_length_um,221325
pce_top,bench_cycles,18553
pce_top,bench_engine_mbps,14879
pce_top,bench_many_short_page_cycles,1053
pce_top,bench_match_lanes,4
pce_top,bench_page_cycles,1101
pce_top,bench_records_page_cycles,1052
pce_top,bench_short_page_cycles,1052
pce_top,bench_stored_mbps,12313
pce_top,bench_zero_page_cycles,1052
pce_top,cell_area_um2,5334.6
pce_top,core_area_um2,93392
pce_top,die_area_um2,95304.1
pce_top,engine_mbps_per_lane,3719.75
pce_top,excepted_endpoints,509
pce_top,exceptions,12
pce_top,hold_slack_ns,0.010667
pce_top,max_delays_ns,16
pce_top,period_ns,1
pce_top,power_mw,340.511
pce_top,setup_slack_ns,0.079107
pce_top,synth_cells,20382
pce_top,timed_endpoints,32474
pce_top,wire_length_um,447179
pce_top_1100,bench_cycles,19552
pce_top_1100,bench_engine_mbps,14893
pce_top_1100,bench_many_short_page_cycles,1053
pce_top_1100,bench_match_lanes,4
pce_top_1100,bench_page_cycles,1100
pce_top_1100,bench_records_page_cycles,1053
pce_top_1100,bench_short_page_cycles,1053
pce_top_1100,bench_stored_mbps,12344
pce_top_1100,bench_zero_page_cycles,1052
pce_top_1100,cell_area_um2,5415.86
pce_top_1100,core_area_um2,93392
pce_top_1100,die_area_um2,95304.1
pce_top_1100,engine_mbps_per_lane,4095.98
pce_top_1100,excepted_endpoints,509
pce_top_1100,exceptions,12
pce_top_1100,hold_slack_ns,0.01134
pce_top_1100,max_delays_ns,15.909
pce_top_1100,period_ns,0.909
pce_top_1100,power_mw,374.023
pce_top_1100,setup_slack_ns,0.03558
pce_top_1100,synth_cells,20564
pce_top_1100,timed_endpoints,32474
pce_top_1100,wire_length_um,454475
pce_top_eco1,bench_cycles,19153
pce_top_eco1,bench_engine_mbps,14879
pce_top_eco1,bench_many_short_page_cycles,1053
pce_top_eco1,bench_match_lanes,4
pce_top_eco1,bench_page_cycles,1101
pce_top_eco1,bench_records_page_cycles,1052
pce_top_eco1,bench_short_page_cycles,1052
pce_top_eco1,bench_stored_mbps,12313
pce_top_eco1,bench_zero_page_cycles,1052
pce_top_eco1,cell_area_um2,5334.6
pce_top_eco1,core_area_um2,93392
pce_top_eco1,die_area_um2,95304.1
pce_top_eco1,engine_mbps_per_lane,3719.75
pce_top_eco1,excepted_endpoints,509
pce_top_eco1,exceptions,12
pce_top_eco1,hold_slack_ns,0.010667
pce_top_eco1,max_delays_ns,16
pce_top_eco1,period_ns,1
pce_top_eco1,power_mw,340.16
pce_top_eco1,setup_slack_ns,0.079107
pce_top_eco1,synth_cells,20382
pce_top_eco1,timed_endpoints,32474
pce_top_eco1,wire_length_um,447179
pce_top_r13,bench_cycles,19552
pce_top_r13,bench_engine_mbps,14893
pce_top_r13,bench_many_short_page_cycles,1053
pce_top_r13,bench_match_lanes,4
pce_top_r13,bench_page_cycles,1100
pce_top_r13,bench_records_page_cycles,1053
pce_top_r13,bench_short_page_cycles,1053
pce_top_r13,bench_stored_mbps,12344
pce_top_r13,bench_zero_page_cycles,1052
pce_top_r13,cell_area_um2,5443.27
pce_top_r13,core_area_um2,93392
pce_top_r13,die_area_um2,95304.1
pce_top_r13,engine_mbps_per_lane,4095.98
pce_top_r13,excepted_endpoints,509
pce_top_r13,exceptions,12
pce_top_r13,hold_slack_ns,0.011901
pce_top_r13,max_delays_ns,15.909
pce_top_r13,period_ns,0.909
pce_top_r13,power_mw,373.95
pce_top_r13,setup_slack_ns,0.032797
pce_top_r13,synth_cells,20564
pce_top_r13,timed_endpoints,32474
pce_top_r13,wire_length_um,437059
pce_top_r14,bench_cycles,19552
pce_top_r14,bench_engine_mbps,14893
pce_top_r14,bench_fenced_mbps,11782
pce_top_r14,bench_many_short_page_cycles,1053
pce_top_r14,bench_match_lanes,4
pce_top_r14,bench_page_cycles,1100
pce_top_r14,bench_records_page_cycles,1053
pce_top_r14,bench_short_page_cycles,1053
pce_top_r14,bench_stored_mbps,12344
pce_top_r14,bench_zero_page_cycles,1052
pce_top_r14,cell_area_um2,5493.77
pce_top_r14,core_area_um2,93392
pce_top_r14,die_area_um2,95304.1
pce_top_r14,engine_mbps_per_lane,4095.98
pce_top_r14,excepted_endpoints,533
pce_top_r14,exceptions,12
pce_top_r14,hold_slack_ns,0.011656
pce_top_r14,max_delays_ns,15.909
pce_top_r14,period_ns,0.909
pce_top_r14,power_mw,374.057
pce_top_r14,setup_slack_ns,0.037354
pce_top_r14,synth_cells,20645
pce_top_r14,timed_endpoints,32634
pce_top_r14,wire_length_um,444833
