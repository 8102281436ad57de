name,figure,value
sbp_part,bench_doppler_lanes,1
sbp_part,bench_frame_cycles,16436
sbp_part,cell_area_um2,4770.87
sbp_part,core_area_um2,19848.6
sbp_part,die_area_um2,20155.4
sbp_part,excepted_endpoints,354
sbp_part,exceptions,10
sbp_part,hold_slack_ns,0.008
sbp_part,max_delays_ns,0.941
sbp_part,period_ns,0.941
sbp_part,power_mw,95.1615
sbp_part,setup_slack_ns,0.003416
sbp_part,synth_cells,25604
sbp_part,timed_endpoints,29072
sbp_part,wire_length_um,184268
sbp_top,bench_doppler_lanes,1
sbp_top,bench_frame_cycles,16436
sbp_top,cell_area_um2,3571.88
sbp_top,core_area_um2,96630.4
sbp_top,die_area_um2,97305.8
sbp_top,excepted_endpoints,98
sbp_top,exceptions,7
sbp_top,frame_lane_cycles,16436
sbp_top,hold_slack_ns,0.004539
sbp_top,max_delays_ns,10.941
sbp_top,period_ns,0.941
sbp_top,power_mw,389.47
sbp_top,setup_slack_ns,0.014122
sbp_top,synth_cells,20056
sbp_top,timed_endpoints,16142
sbp_top,wire_length_um,126375
sbp_top_base,bench_doppler_lanes,1
sbp_top_base,bench_frame_cycles,16436
sbp_top_base,cell_area_um2,3567.04
sbp_top_base,core_area_um2,96630.4
sbp_top_base,die_area_um2,97305.8
sbp_top_base,excepted_endpoints,98
sbp_top_base,exceptions,7
sbp_top_base,frame_lane_cycles,16436
sbp_top_base,hold_slack_ns,0.007224
sbp_top_base,max_delays_ns,10.941
sbp_top_base,period_ns,0.941
sbp_top_base,power_mw,389.461
sbp_top_base,setup_slack_ns,0.014114
sbp_top_base,synth_cells,19986
sbp_top_base,timed_endpoints,16138
sbp_top_base,wire_length_um,125621
