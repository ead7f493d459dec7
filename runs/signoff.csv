name,figure,value
fogbank_part,bench_b8_bound,30.8966
fogbank_part,bench_b8_ratio,0.9831
fogbank_part,bench_b8_recovered_ratio,0.9789
fogbank_part,bench_b8_values_per_cycle,30.3729
fogbank_part,bench_lanes,10
fogbank_part,bench_one_block_values_per_cycle,16.7503
fogbank_part,bench_three_block_values_per_cycle,35.7209
fogbank_part,bench_two_block_values_per_cycle,32.8908
fogbank_part,bench_values_per_cycle,40
fogbank_part,bench_window_end_ns,1604.51
fogbank_part,bench_window_start_ns,337.122
fogbank_part,cell_area_um2,2678.77
fogbank_part,core_area_um2,7182.22
fogbank_part,die_area_um2,7182.22
fogbank_part,excepted_endpoints,6
fogbank_part,exceptions,7
fogbank_part,hold_slack_ns,0.008801
fogbank_part,max_delays_ns,0.943
fogbank_part,period_ns,0.943
fogbank_part,power_mw,25.6595
fogbank_part,setup_slack_ns,0.032824
fogbank_part,synth_cells,14440
fogbank_part,timed_endpoints,17254
fogbank_part,wire_length_um,97915.1
fogbank_part_1200,bench_b8_bound,30.8966
fogbank_part_1200,bench_b8_ratio,0.9831
fogbank_part_1200,bench_b8_recovered_ratio,0.9789
fogbank_part_1200,bench_b8_values_per_cycle,30.3729
fogbank_part_1200,bench_lanes,10
fogbank_part_1200,bench_one_block_values_per_cycle,16.7503
fogbank_part_1200,bench_three_block_values_per_cycle,35.7209
fogbank_part_1200,bench_two_block_values_per_cycle,32.8908
fogbank_part_1200,bench_values_per_cycle,40
fogbank_part_1200,bench_window_end_ns,1426.51
fogbank_part_1200,bench_window_start_ns,306.96
fogbank_part_1200,cell_area_um2,2667.69
fogbank_part_1200,core_area_um2,7182.22
fogbank_part_1200,die_area_um2,7182.22
fogbank_part_1200,excepted_endpoints,6
fogbank_part_1200,exceptions,7
fogbank_part_1200,hold_slack_ns,0.009489
fogbank_part_1200,max_delays_ns,0.833
fogbank_part_1200,period_ns,0.833
fogbank_part_1200,power_mw,28.9498
fogbank_part_1200,setup_slack_ns,0.030134
fogbank_part_1200,synth_cells,15231
fogbank_part_1200,timed_endpoints,17254
fogbank_part_1200,wire_length_um,97730.1
fogbank_part_1200_invert,bench_b8_bound,30.8966
fogbank_part_1200_invert,bench_b8_ratio,0.9831
fogbank_part_1200_invert,bench_b8_recovered_ratio,0.9789
fogbank_part_1200_invert,bench_b8_values_per_cycle,30.3729
fogbank_part_1200_invert,bench_lanes,10
fogbank_part_1200_invert,bench_one_block_values_per_cycle,16.7503
fogbank_part_1200_invert,bench_three_block_values_per_cycle,35.7209
fogbank_part_1200_invert,bench_two_block_values_per_cycle,32.8908
fogbank_part_1200_invert,bench_values_per_cycle,40
fogbank_part_1200_invert,bench_window_end_ns,2706
fogbank_part_1200_invert,bench_window_start_ns,306.96
fogbank_part_1200_invert,cell_area_um2,2673.05
fogbank_part_1200_invert,core_area_um2,7182.22
fogbank_part_1200_invert,die_area_um2,7182.22
fogbank_part_1200_invert,excepted_endpoints,6
fogbank_part_1200_invert,exceptions,7
fogbank_part_1200_invert,hold_slack_ns,0.009506
fogbank_part_1200_invert,max_delays_ns,0.833
fogbank_part_1200_invert,period_ns,0.833
fogbank_part_1200_invert,power_mw,28.9462
fogbank_part_1200_invert,setup_slack_ns,0.030108
fogbank_part_1200_invert,synth_cells,15237
fogbank_part_1200_invert,timed_endpoints,17294
fogbank_part_1200_invert,wire_length_um,97936.2
fogbank_part_invert,bench_b8_bound,30.8966
fogbank_part_invert,bench_b8_ratio,0.9831
fogbank_part_invert,bench_b8_recovered_ratio,0.9789
fogbank_part_invert,bench_b8_values_per_cycle,30.3729
fogbank_part_invert,bench_lanes,10
fogbank_part_invert,bench_one_block_values_per_cycle,16.7503
fogbank_part_invert,bench_three_block_values_per_cycle,35.7209
fogbank_part_invert,bench_two_block_values_per_cycle,32.8908
fogbank_part_invert,bench_values_per_cycle,40
fogbank_part_invert,bench_window_end_ns,3052.96
fogbank_part_invert,bench_window_start_ns,337.122
fogbank_part_invert,cell_area_um2,2684.19
fogbank_part_invert,core_area_um2,7182.22
fogbank_part_invert,die_area_um2,7182.22
fogbank_part_invert,excepted_endpoints,6
fogbank_part_invert,exceptions,7
fogbank_part_invert,hold_slack_ns,0.006067
fogbank_part_invert,max_delays_ns,0.943
fogbank_part_invert,period_ns,0.943
fogbank_part_invert,power_mw,25.6583
fogbank_part_invert,setup_slack_ns,0.032824
fogbank_part_invert,synth_cells,14323
fogbank_part_invert,timed_endpoints,17294
fogbank_part_invert,wire_length_um,98139.9
fogbank_top,bench_b8_bound,30.8966
fogbank_top,bench_b8_ratio,0.9831
fogbank_top,bench_b8_recovered_ratio,0.9789
fogbank_top,bench_b8_values_per_cycle,30.3729
fogbank_top,bench_lanes,10
fogbank_top,bench_one_block_values_per_cycle,16.7503
fogbank_top,bench_three_block_values_per_cycle,35.7209
fogbank_top,bench_two_block_values_per_cycle,32.8908
fogbank_top,bench_values_per_cycle,40
fogbank_top,bench_window_end_ns,1604.51
fogbank_top,bench_window_start_ns,337.122
fogbank_top,cell_area_um2,3953.63
fogbank_top,core_area_um2,36292.3
fogbank_top,die_area_um2,46126.5
fogbank_top,excepted_endpoints,442
fogbank_top,exceptions,15
fogbank_top,hold_slack_ns,0.011343
fogbank_top,logic_power_mw,11.6061
fogbank_top,max_delays_ns,0.943
fogbank_top,period_ns,0.943
fogbank_top,power_mw,142.522
fogbank_top,setup_slack_ns,0.081808
fogbank_top,synth_cells,19929
fogbank_top,throughput_ratio,1
fogbank_top,timed_endpoints,30716
fogbank_top,wire_length_um,356799
fogbank_top_1200,bench_b8_bound,30.8966
fogbank_top_1200,bench_b8_ratio,0.9831
fogbank_top_1200,bench_b8_recovered_ratio,0.9789
fogbank_top_1200,bench_b8_values_per_cycle,30.3729
fogbank_top_1200,bench_lanes,10
fogbank_top_1200,bench_one_block_values_per_cycle,16.7503
fogbank_top_1200,bench_three_block_values_per_cycle,35.7209
fogbank_top_1200,bench_two_block_values_per_cycle,32.8908
fogbank_top_1200,bench_values_per_cycle,40
fogbank_top_1200,bench_window_end_ns,1426.51
fogbank_top_1200,bench_window_start_ns,306.96
fogbank_top_1200,cell_area_um2,3856.41
fogbank_top_1200,core_area_um2,36292.3
fogbank_top_1200,die_area_um2,46126.5
fogbank_top_1200,excepted_endpoints,442
fogbank_top_1200,exceptions,15
fogbank_top_1200,hold_slack_ns,0.008946
fogbank_top_1200,logic_power_mw,13.1734
fogbank_top_1200,max_delays_ns,0.833
fogbank_top_1200,period_ns,0.833
fogbank_top_1200,power_mw,161.009
fogbank_top_1200,setup_slack_ns,0.029012
fogbank_top_1200,synth_cells,19995
fogbank_top_1200,throughput_ratio,1
fogbank_top_1200,timed_endpoints,30716
fogbank_top_1200,wire_length_um,365577
fogbank_top_1200_invert,bench_b8_bound,30.8966
fogbank_top_1200_invert,bench_b8_ratio,0.9831
fogbank_top_1200_invert,bench_b8_recovered_ratio,0.9789
fogbank_top_1200_invert,bench_b8_values_per_cycle,30.3729
fogbank_top_1200_invert,bench_lanes,10
fogbank_top_1200_invert,bench_one_block_values_per_cycle,16.7503
fogbank_top_1200_invert,bench_three_block_values_per_cycle,35.7209
fogbank_top_1200_invert,bench_two_block_values_per_cycle,32.8908
fogbank_top_1200_invert,bench_values_per_cycle,40
fogbank_top_1200_invert,bench_window_end_ns,2706
fogbank_top_1200_invert,bench_window_start_ns,306.96
fogbank_top_1200_invert,cell_area_um2,3865.44
fogbank_top_1200_invert,core_area_um2,36292.3
fogbank_top_1200_invert,die_area_um2,46126.5
fogbank_top_1200_invert,excepted_endpoints,442
fogbank_top_1200_invert,exceptions,15
fogbank_top_1200_invert,hold_slack_ns,0.008946
fogbank_top_1200_invert,logic_power_mw,13.2658
fogbank_top_1200_invert,max_delays_ns,0.833
fogbank_top_1200_invert,period_ns,0.833
fogbank_top_1200_invert,power_mw,161.089
fogbank_top_1200_invert,setup_slack_ns,0.028516
fogbank_top_1200_invert,synth_cells,20061
fogbank_top_1200_invert,throughput_ratio,1
fogbank_top_1200_invert,timed_endpoints,30811
fogbank_top_1200_invert,wire_length_um,366623
fogbank_top_invert,bench_b8_bound,30.8966
fogbank_top_invert,bench_b8_ratio,0.9831
fogbank_top_invert,bench_b8_recovered_ratio,0.9789
fogbank_top_invert,bench_b8_values_per_cycle,30.3729
fogbank_top_invert,bench_lanes,10
fogbank_top_invert,bench_one_block_values_per_cycle,16.7503
fogbank_top_invert,bench_three_block_values_per_cycle,35.7209
fogbank_top_invert,bench_two_block_values_per_cycle,32.8908
fogbank_top_invert,bench_values_per_cycle,40
fogbank_top_invert,bench_window_end_ns,3052.96
fogbank_top_invert,bench_window_start_ns,337.122
fogbank_top_invert,cell_area_um2,3963.33
fogbank_top_invert,core_area_um2,36292.3
fogbank_top_invert,die_area_um2,46126.5
fogbank_top_invert,excepted_endpoints,442
fogbank_top_invert,exceptions,15
fogbank_top_invert,hold_slack_ns,0.011083
fogbank_top_invert,logic_power_mw,11.72
fogbank_top_invert,max_delays_ns,0.943
fogbank_top_invert,period_ns,0.943
fogbank_top_invert,power_mw,142.633
fogbank_top_invert,setup_slack_ns,0.082319
fogbank_top_invert,synth_cells,19909
fogbank_top_invert,throughput_ratio,1
fogbank_top_invert,timed_endpoints,30811
fogbank_top_invert,wire_length_um,357798
