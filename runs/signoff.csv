name,figure,value
fce_lane,bench_cycles,20195
fce_lane,bench_pass_cycles,16403
fce_lane,bench_pass_end_ns,18802
fce_lane,bench_pass_start_ns,2400
fce_lane,bench_pixels_per_cycle,31.996
fce_lane,cell_area_um2,1633.16
fce_lane,core_area_um2,7656.69
fce_lane,die_area_um2,7850.02
fce_lane,excepted_endpoints,0
fce_lane,exceptions,4
fce_lane,hold_slack_ns,0.018576
fce_lane,period_ns,1
fce_lane,power_mw,41.7621
fce_lane,setup_slack_ns,0.028889
fce_lane,synth_cells,8502
fce_lane,timed_endpoints,12766
fce_lane,wire_length_um,134538
fce_lane_b,bench_cycles,20195
fce_lane_b,bench_pass_cycles,16403
fce_lane_b,bench_pass_end_ns,18802
fce_lane_b,bench_pass_start_ns,2400
fce_lane_b,bench_pixels_per_cycle,31.996
fce_lane_b,cell_area_um2,1652.47
fce_lane_b,core_area_um2,7656.69
fce_lane_b,die_area_um2,7850.02
fce_lane_b,excepted_endpoints,0
fce_lane_b,exceptions,4
fce_lane_b,hold_slack_ns,0.017168
fce_lane_b,period_ns,1
fce_lane_b,power_mw,41.61
fce_lane_b,setup_slack_ns,0.043908
fce_lane_b,synth_cells,8593
fce_lane_b,timed_endpoints,12774
fce_lane_b,wire_length_um,130811
fce_order,bench_cycles,20195
fce_order,bench_pass_cycles,16403
fce_order,bench_pass_end_ns,18802
fce_order,bench_pass_start_ns,2400
fce_order,bench_pixels_per_cycle,31.996
fce_order,cell_area_um2,4038.95
fce_order,core_area_um2,8342.09
fce_order,die_area_um2,8586
fce_order,excepted_endpoints,0
fce_order,exceptions,4
fce_order,hold_slack_ns,0.008498
fce_order,period_ns,1
fce_order,power_mw,3.57269
fce_order,setup_slack_ns,0.167413
fce_order,synth_cells,22382
fce_order,timed_endpoints,21704
fce_order,wire_length_um,178535
fce_top,bench_cycles,20195
fce_top,bench_pass_cycles,16403
fce_top,bench_pass_end_ns,18802
fce_top,bench_pass_start_ns,2400
fce_top,bench_pixels_per_cycle,31.996
fce_top,cell_area_um2,1890.33
fce_top,core_area_um2,64049.4
fce_top,die_area_um2,64932.4
fce_top,excepted_endpoints,1220
fce_top,exceptions,14
fce_top,hold_slack_ns,0.011035
fce_top,max_delays_ns,1
fce_top,period_ns,1
fce_top,power_mw,172.613
fce_top,setup_slack_ns,0.01182
fce_top,synth_cells,5091
fce_top,timed_endpoints,17934
fce_top,wire_length_um,182709
fce_top_b,bench_cycles,20195
fce_top_b,bench_pass_cycles,16403
fce_top_b,bench_pass_end_ns,18802
fce_top_b,bench_pass_start_ns,2400
fce_top_b,bench_pixels_per_cycle,31.996
fce_top_b,cell_area_um2,1882.96
fce_top_b,core_area_um2,64049.4
fce_top_b,die_area_um2,64932.4
fce_top_b,excepted_endpoints,1220
fce_top_b,exceptions,14
fce_top_b,hold_slack_ns,0.013098
fce_top_b,max_delays_ns,1
fce_top_b,period_ns,1
fce_top_b,power_mw,171.923
fce_top_b,setup_slack_ns,0.015401
fce_top_b,synth_cells,5091
fce_top_b,timed_endpoints,17934
fce_top_b,wire_length_um,181238
