name,figure,value
boiro_cgra,bench_cycles,4168
boiro_cgra,bench_lost_samples,0
boiro_cgra,bench_macs_per_cycle,32
boiro_cgra,bench_passthrough_cycles,5
boiro_cgra,bench_peak_end_ns,3452.37
boiro_cgra,bench_peak_start_ns,1746.38
boiro_cgra,bench_samples_in_per_cycle,4
boiro_cgra,bench_samples_out_per_cycle,4
boiro_cgra,cell_area_um2,957.527
boiro_cgra,core_area_um2,43393.7
boiro_cgra,die_area_um2,44352.6
boiro_cgra,excepted_endpoints,296
boiro_cgra,exceptions,14
boiro_cgra,hold_slack_ns,0.016259
boiro_cgra,max_delays_ns,0.833
boiro_cgra,period_ns,0.833
boiro_cgra,power_mw,62.6026
boiro_cgra,setup_slack_ns,0.151283
boiro_cgra,synth_cells,2145
boiro_cgra,timed_endpoints,6586
boiro_cgra,wire_length_um,103336
boiro_cgra_lane_status,bench_cycles,3999
boiro_cgra_lane_status,bench_lost_samples,0
boiro_cgra_lane_status,bench_macs_per_cycle,32
boiro_cgra_lane_status,bench_passthrough_cycles,5
boiro_cgra_lane_status,bench_peak_end_ns,3613.73
boiro_cgra_lane_status,bench_peak_start_ns,1752.1
boiro_cgra_lane_status,bench_samples_in_per_cycle,4
boiro_cgra_lane_status,bench_samples_out_per_cycle,4
boiro_cgra_lane_status,cell_area_um2,762.694
boiro_cgra_lane_status,core_area_um2,43521
boiro_cgra_lane_status,die_area_um2,44481.8
boiro_cgra_lane_status,excepted_endpoints,296
boiro_cgra_lane_status,exceptions,14
boiro_cgra_lane_status,hold_slack_ns,0.011694
boiro_cgra_lane_status,max_delays_ns,0.909
boiro_cgra_lane_status,period_ns,0.909
boiro_cgra_lane_status,power_mw,79.7453
boiro_cgra_lane_status,setup_slack_ns,0.137452
boiro_cgra_lane_status,synth_cells,2134
boiro_cgra_lane_status,timed_endpoints,6506
boiro_cgra_lane_status,wire_length_um,108421
boiro_cgra_strobe_hold,bench_cycles,3999
boiro_cgra_strobe_hold,bench_lost_samples,0
boiro_cgra_strobe_hold,bench_macs_per_cycle,32
boiro_cgra_strobe_hold,bench_passthrough_cycles,5
boiro_cgra_strobe_hold,bench_peak_end_ns,3613.73
boiro_cgra_strobe_hold,bench_peak_start_ns,1752.1
boiro_cgra_strobe_hold,bench_samples_in_per_cycle,4
boiro_cgra_strobe_hold,bench_samples_out_per_cycle,4
boiro_cgra_strobe_hold,cell_area_um2,804.072
boiro_cgra_strobe_hold,core_area_um2,43521
boiro_cgra_strobe_hold,die_area_um2,44481.8
boiro_cgra_strobe_hold,excepted_endpoints,296
boiro_cgra_strobe_hold,exceptions,14
boiro_cgra_strobe_hold,hold_slack_ns,0.016719
boiro_cgra_strobe_hold,max_delays_ns,0.909
boiro_cgra_strobe_hold,period_ns,0.909
boiro_cgra_strobe_hold,power_mw,80.4948
boiro_cgra_strobe_hold,setup_slack_ns,0.148199
boiro_cgra_strobe_hold,synth_cells,2138
boiro_cgra_strobe_hold,timed_endpoints,6568
boiro_cgra_strobe_hold,wire_length_um,111082
boiro_tile,bench_cycles,4168
boiro_tile,bench_lost_samples,0
boiro_tile,bench_macs_per_cycle,32
boiro_tile,bench_passthrough_cycles,5
boiro_tile,bench_peak_end_ns,3452.37
boiro_tile,bench_peak_start_ns,1746.38
boiro_tile,bench_samples_in_per_cycle,4
boiro_tile,bench_samples_out_per_cycle,4
boiro_tile,cell_area_um2,2304.94
boiro_tile,core_area_um2,3432.79
boiro_tile,die_area_um2,3690.56
boiro_tile,excepted_endpoints,0
boiro_tile,exceptions,2
boiro_tile,hold_slack_ns,0.008822
boiro_tile,period_ns,0.833
boiro_tile,power_mw,7.30049
boiro_tile,setup_slack_ns,0.026063
boiro_tile,synth_cells,10215
boiro_tile,timed_endpoints,13060
boiro_tile,wire_length_um,66933.7
