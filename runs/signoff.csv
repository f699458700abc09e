name,figure,value
fce_lane,bench_cycles,20203
fce_lane,bench_pass_cycles,16403
fce_lane,bench_pass_end_ns,18804
fce_lane,bench_pass_start_ns,2402
fce_lane,bench_pixels_per_cycle,31.996
fce_lane,cell_area_um2,1631.76
fce_lane,core_area_um2,7656.69
fce_lane,die_area_um2,7850.02
fce_lane,excepted_endpoints,0
fce_lane,exceptions,4
fce_lane,hold_slack_ns,0.010424
fce_lane,period_ns,1
fce_lane,power_mw,41.5296
fce_lane,setup_slack_ns,0.033942
fce_lane,synth_cells,8458
fce_lane,timed_endpoints,12790
fce_lane,wire_length_um,138271
fce_lane_b,bench_cycles,20203
fce_lane_b,bench_pass_cycles,16403
fce_lane_b,bench_pass_end_ns,18804
fce_lane_b,bench_pass_start_ns,2402
fce_lane_b,bench_pixels_per_cycle,31.996
fce_lane_b,cell_area_um2,1647.26
fce_lane_b,core_area_um2,7656.69
fce_lane_b,die_area_um2,7850.02
fce_lane_b,excepted_endpoints,0
fce_lane_b,exceptions,4
fce_lane_b,hold_slack_ns,0.009923
fce_lane_b,period_ns,1
fce_lane_b,power_mw,41.5505
fce_lane_b,setup_slack_ns,0.033962
fce_lane_b,synth_cells,8563
fce_lane_b,timed_endpoints,12798
fce_lane_b,wire_length_um,141055
fce_lane_b1,bench_cycles,20203
fce_lane_b1,bench_pass_cycles,16403
fce_lane_b1,bench_pass_end_ns,18804
fce_lane_b1,bench_pass_start_ns,2402
fce_lane_b1,bench_pixels_per_cycle,31.996
fce_lane_b1,cell_area_um2,1647.26
fce_lane_b1,core_area_um2,7656.69
fce_lane_b1,die_area_um2,7850.02
fce_lane_b1,excepted_endpoints,0
fce_lane_b1,exceptions,4
fce_lane_b1,hold_slack_ns,0.009122
fce_lane_b1,period_ns,1
fce_lane_b1,power_mw,41.5514
fce_lane_b1,setup_slack_ns,0.034066
fce_lane_b1,synth_cells,8592
fce_lane_b1,timed_endpoints,12800
fce_lane_b1,wire_length_um,141194
fce_order,bench_cycles,20203
fce_order,bench_pass_cycles,16403
fce_order,bench_pass_end_ns,18804
fce_order,bench_pass_start_ns,2402
fce_order,bench_pixels_per_cycle,31.996
fce_order,cell_area_um2,4075.66
fce_order,core_area_um2,8342.09
fce_order,die_area_um2,8586
fce_order,excepted_endpoints,0
fce_order,exceptions,4
fce_order,hold_slack_ns,0.010094
fce_order,period_ns,1
fce_order,power_mw,3.57355
fce_order,setup_slack_ns,0.105438
fce_order,synth_cells,22382
fce_order,timed_endpoints,21772
fce_order,wire_length_um,176853
fce_top,bench_cycles,20203
fce_top,bench_pass_cycles,16403
fce_top,bench_pass_end_ns,18804
fce_top,bench_pass_start_ns,2402
fce_top,bench_pixels_per_cycle,31.996
fce_top,cell_area_um2,2109.38
fce_top,core_area_um2,64049.4
fce_top,die_area_um2,64932.4
fce_top,excepted_endpoints,1220
fce_top,exceptions,14
fce_top,hold_slack_ns,0.016667
fce_top,max_delays_ns,1
fce_top,period_ns,1
fce_top,power_mw,171.871
fce_top,setup_slack_ns,0.025269
fce_top,synth_cells,5103
fce_top,timed_endpoints,17994
fce_top,wire_length_um,202380
fce_top_b,bench_cycles,20203
fce_top_b,bench_pass_cycles,16403
fce_top_b,bench_pass_end_ns,18804
fce_top_b,bench_pass_start_ns,2402
fce_top_b,bench_pixels_per_cycle,31.996
fce_top_b,cell_area_um2,2109.38
fce_top_b,core_area_um2,64049.4
fce_top_b,die_area_um2,64932.4
fce_top_b,excepted_endpoints,1220
fce_top_b,exceptions,14
fce_top_b,hold_slack_ns,0.016486
fce_top_b,max_delays_ns,1
fce_top_b,period_ns,1
fce_top_b,power_mw,171.966
fce_top_b,setup_slack_ns,0.025138
fce_top_b,synth_cells,5103
fce_top_b,timed_endpoints,17994
fce_top_b,wire_length_um,202380
fce_top_b1,bench_cycles,20203
fce_top_b1,bench_pass_cycles,16403
fce_top_b1,bench_pass_end_ns,18804
fce_top_b1,bench_pass_start_ns,2402
fce_top_b1,bench_pixels_per_cycle,31.996
fce_top_b1,cell_area_um2,2109.38
fce_top_b1,core_area_um2,64049.4
fce_top_b1,die_area_um2,64932.4
fce_top_b1,excepted_endpoints,1224
fce_top_b1,exceptions,14
fce_top_b1,hold_slack_ns,0.016056
fce_top_b1,max_delays_ns,1
fce_top_b1,period_ns,1
fce_top_b1,power_mw,171.971
fce_top_b1,setup_slack_ns,0.025034
fce_top_b1,synth_cells,5118
fce_top_b1,timed_endpoints,18014
fce_top_b1,wire_length_um,204261
