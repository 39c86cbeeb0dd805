name,figure,value,verdict,release,run
boiro_tile,all_levels_cells,11400,PASS,no,boiro_tile_full
boiro_tile,bench_cycles,3999,PASS,no,boiro_tile_full
boiro_tile,bench_lost_samples,0,PASS,no,boiro_tile_full
boiro_tile,bench_macs_per_cycle,32,PASS,no,boiro_tile_full
boiro_tile,bench_max_cycles,10161,PASS,no,boiro_tile_full
boiro_tile,bench_max_lost_samples,0,PASS,no,boiro_tile_full
boiro_tile,bench_max_macs_per_cycle,32,PASS,no,boiro_tile_full
boiro_tile,bench_max_passthrough_cycles,5,PASS,no,boiro_tile_full
boiro_tile,bench_max_peak_end_ns,3613.73,PASS,no,boiro_tile_full
boiro_tile,bench_max_peak_start_ns,1752.1,PASS,no,boiro_tile_full
boiro_tile,bench_max_samples_in_per_cycle,4,PASS,no,boiro_tile_full
boiro_tile,bench_max_samples_out_per_cycle,4,PASS,no,boiro_tile_full
boiro_tile,bench_min_cycles,1593,PASS,no,boiro_tile_full
boiro_tile,bench_min_lost_samples,0,PASS,no,boiro_tile_full
boiro_tile,bench_min_macs_per_cycle,32,PASS,no,boiro_tile_full
boiro_tile,bench_min_passthrough_cycles,5,PASS,no,boiro_tile_full
boiro_tile,bench_min_peak_end_ns,3613.73,PASS,no,boiro_tile_full
boiro_tile,bench_min_peak_start_ns,1752.1,PASS,no,boiro_tile_full
boiro_tile,bench_min_samples_in_per_cycle,4,PASS,no,boiro_tile_full
boiro_tile,bench_min_samples_out_per_cycle,4,PASS,no,boiro_tile_full
boiro_tile,bench_passthrough_cycles,5,PASS,no,boiro_tile_full
boiro_tile,bench_peak_end_ns,3613.73,PASS,no,boiro_tile_full
boiro_tile,bench_peak_start_ns,1752.1,PASS,no,boiro_tile_full
boiro_tile,bench_samples_in_per_cycle,4,PASS,no,boiro_tile_full
boiro_tile,bench_samples_out_per_cycle,4,PASS,no,boiro_tile_full
boiro_tile,branches_percent,100,PASS,no,boiro_tile_full
boiro_tile,cell_area_um2,2222.21,PASS,no,boiro_tile_full
boiro_tile,clock_arrival_clk_func_FF_ns,0.100042,PASS,no,boiro_tile_full
boiro_tile,clock_arrival_clk_func_SS_ns,0.171786,PASS,no,boiro_tile_full
boiro_tile,clock_arrival_clk_func_TT_ns,0.126004,PASS,no,boiro_tile_full
boiro_tile,clock_arrival_clk_shift_FF_ns,0.100042,PASS,no,boiro_tile_full
boiro_tile,clock_arrival_clk_shift_SS_ns,0.171786,PASS,no,boiro_tile_full
boiro_tile,clock_arrival_clk_shift_TT_ns,0.126004,PASS,no,boiro_tile_full
boiro_tile,clock_latency_ns,0.171786,PASS,no,boiro_tile_full
boiro_tile,clock_power_mw,2.20437,PASS,no,boiro_tile_full
boiro_tile,clock_skew_ns,0.023159,PASS,no,boiro_tile_full
boiro_tile,clock_slew_ps,26.302,PASS,no,boiro_tile_full
boiro_tile,combinational_power_mw,2.21662,PASS,no,boiro_tile_full
boiro_tile,control_mutants_percent,100,PASS,no,boiro_tile_full
boiro_tile,core_area_um2,3464.5,PASS,no,boiro_tile_full
boiro_tile,core_height_um,58.86,PASS,no,boiro_tile_full
boiro_tile,core_width_um,58.86,PASS,no,boiro_tile_full
boiro_tile,crossings,0,PASS,no,boiro_tile_full
boiro_tile,die_area_um2,3723.44,PASS,no,boiro_tile_full
boiro_tile,die_height_um,61.02,PASS,no,boiro_tile_full
boiro_tile,die_width_um,61.02,PASS,no,boiro_tile_full
boiro_tile,drc_stock_markers,14303,PASS,no,boiro_tile_full
boiro_tile,drc_violations,0,PASS,no,boiro_tile_full
boiro_tile,excepted_endpoints,0,PASS,no,boiro_tile_full
boiro_tile,exceptions,2,PASS,no,boiro_tile_full
boiro_tile,hold_slack_func_FF_ns,0.008315,PASS,no,boiro_tile_full
boiro_tile,hold_slack_func_SS_ns,0.025553,PASS,no,boiro_tile_full
boiro_tile,hold_slack_func_TT_ns,0.015446,PASS,no,boiro_tile_full
boiro_tile,hold_slack_ns,0.008315,PASS,no,boiro_tile_full
boiro_tile,hold_slack_shift_FF_ns,0.008315,PASS,no,boiro_tile_full
boiro_tile,hold_slack_shift_SS_ns,0.025553,PASS,no,boiro_tile_full
boiro_tile,hold_slack_shift_TT_ns,0.015446,PASS,no,boiro_tile_full
boiro_tile,internal_power_mw,6.53767,PASS,no,boiro_tile_full
boiro_tile,ir_drop_mv,1.202,PASS,no,boiro_tile_full
boiro_tile,ir_drop_pct,0.190794,PASS,no,boiro_tile_full
boiro_tile,leakage_power_mw,0.130682,PASS,no,boiro_tile_full
boiro_tile,lines_percent,100,PASS,no,boiro_tile_full
boiro_tile,logic_cells,11400,PASS,no,boiro_tile_full
boiro_tile,macro_area_um2,0,PASS,no,boiro_tile_full
boiro_tile,macro_power_mw,0,PASS,no,boiro_tile_full
boiro_tile,mutants_percent,96.6667,PASS,no,boiro_tile_full
boiro_tile,pad_power_mw,0,PASS,no,boiro_tile_full
boiro_tile,period_clk_ns,0.909,PASS,no,boiro_tile_full
boiro_tile,period_ns,0.909,PASS,no,boiro_tile_full
boiro_tile,placed_cells,13647,PASS,no,boiro_tile_full
boiro_tile,port_skew_ns,0.0145483,PASS,no,boiro_tile_full
boiro_tile,power_mw,9.63908,PASS,no,boiro_tile_full
boiro_tile,registers,3114,PASS,no,boiro_tile_full
boiro_tile,router_violations,0,PASS,no,boiro_tile_full
boiro_tile,rtl_simulation_s,2.856,PASS,no,boiro_tile_full
boiro_tile,sequential_power_mw,5.2181,PASS,no,boiro_tile_full
boiro_tile,setup_slack_func_FF_ns,0.074363,PASS,no,boiro_tile_full
boiro_tile,setup_slack_func_SS_ns,0.026069,PASS,no,boiro_tile_full
boiro_tile,setup_slack_func_TT_ns,0.058819,PASS,no,boiro_tile_full
boiro_tile,setup_slack_ns,0.026069,PASS,no,boiro_tile_full
boiro_tile,setup_slack_shift_FF_ns,0.074363,PASS,no,boiro_tile_full
boiro_tile,setup_slack_shift_SS_ns,0.032057,PASS,no,boiro_tile_full
boiro_tile,setup_slack_shift_TT_ns,0.058819,PASS,no,boiro_tile_full
boiro_tile,switching_power_mw,2.97074,PASS,no,boiro_tile_full
boiro_tile,synth_cells,11405,PASS,no,boiro_tile_full
boiro_tile,timed_endpoints,12900,PASS,no,boiro_tile_full
boiro_tile,utilisation_pct,64.6945,PASS,no,boiro_tile_full
boiro_tile,vias,132221,PASS,no,boiro_tile_full
boiro_tile,wire_capacitance_FF_pf,11.6926,PASS,no,boiro_tile_full
boiro_tile,wire_capacitance_SS_pf,11.6926,PASS,no,boiro_tile_full
boiro_tile,wire_capacitance_TT_pf,11.6926,PASS,no,boiro_tile_full
boiro_tile,wire_length_M1_um,0,PASS,no,boiro_tile_full
boiro_tile,wire_length_M2_um,15992,PASS,no,boiro_tile_full
boiro_tile,wire_length_M3_um,24628.1,PASS,no,boiro_tile_full
boiro_tile,wire_length_M4_um,20145.5,PASS,no,boiro_tile_full
boiro_tile,wire_length_M5_um,12109.3,PASS,no,boiro_tile_full
boiro_tile,wire_length_M6_um,0,PASS,no,boiro_tile_full
boiro_tile,wire_length_M7_um,0,PASS,no,boiro_tile_full
boiro_tile,wire_length_M8_um,0,PASS,no,boiro_tile_full
boiro_tile,wire_length_M9_um,0,PASS,no,boiro_tile_full
boiro_tile,wire_length_Pad_um,0,PASS,no,boiro_tile_full
boiro_tile,wire_length_um,72874.9,PASS,no,boiro_tile_full
boiro_tile,workload_energy_nj,17.9444,PASS,no,boiro_tile_full
boiro_tile,workload_ns,1861.63,PASS,no,boiro_tile_full
boiro_cgra,all_levels_cells,93252,PASS,no,boiro_cgra_full
boiro_cgra,bench_cycles,3999,PASS,no,boiro_cgra_full
boiro_cgra,bench_lost_samples,0,PASS,no,boiro_cgra_full
boiro_cgra,bench_macs_per_cycle,32,PASS,no,boiro_cgra_full
boiro_cgra,bench_max_cycles,10161,PASS,no,boiro_cgra_full
boiro_cgra,bench_max_lost_samples,0,PASS,no,boiro_cgra_full
boiro_cgra,bench_max_macs_per_cycle,32,PASS,no,boiro_cgra_full
boiro_cgra,bench_max_passthrough_cycles,5,PASS,no,boiro_cgra_full
boiro_cgra,bench_max_peak_end_ns,3613.73,PASS,no,boiro_cgra_full
boiro_cgra,bench_max_peak_start_ns,1752.1,PASS,no,boiro_cgra_full
boiro_cgra,bench_max_samples_in_per_cycle,4,PASS,no,boiro_cgra_full
boiro_cgra,bench_max_samples_out_per_cycle,4,PASS,no,boiro_cgra_full
boiro_cgra,bench_min_cycles,1593,PASS,no,boiro_cgra_full
boiro_cgra,bench_min_lost_samples,0,PASS,no,boiro_cgra_full
boiro_cgra,bench_min_macs_per_cycle,32,PASS,no,boiro_cgra_full
boiro_cgra,bench_min_passthrough_cycles,5,PASS,no,boiro_cgra_full
boiro_cgra,bench_min_peak_end_ns,3613.73,PASS,no,boiro_cgra_full
boiro_cgra,bench_min_peak_start_ns,1752.1,PASS,no,boiro_cgra_full
boiro_cgra,bench_min_samples_in_per_cycle,4,PASS,no,boiro_cgra_full
boiro_cgra,bench_min_samples_out_per_cycle,4,PASS,no,boiro_cgra_full
boiro_cgra,bench_passthrough_cycles,5,PASS,no,boiro_cgra_full
boiro_cgra,bench_peak_end_ns,3613.73,PASS,no,boiro_cgra_full
boiro_cgra,bench_peak_start_ns,1752.1,PASS,no,boiro_cgra_full
boiro_cgra,bench_samples_in_per_cycle,4,PASS,no,boiro_cgra_full
boiro_cgra,bench_samples_out_per_cycle,4,PASS,no,boiro_cgra_full
boiro_cgra,branches_percent,100,PASS,no,boiro_cgra_full
boiro_cgra,cell_area_um2,750.535,PASS,no,boiro_cgra_full
boiro_cgra,clock_arrival_clk_func_FF_ns,0.177257,PASS,no,boiro_cgra_full
boiro_cgra,clock_arrival_clk_func_SS_ns,0.310037,PASS,no,boiro_cgra_full
boiro_cgra,clock_arrival_clk_func_TT_ns,0.225124,PASS,no,boiro_cgra_full
boiro_cgra,clock_arrival_clk_rp_func_FF_ns,0.0642163,PASS,no,boiro_cgra_full
boiro_cgra,clock_arrival_clk_rp_func_SS_ns,0.112998,PASS,no,boiro_cgra_full
boiro_cgra,clock_arrival_clk_rp_func_TT_ns,0.0821142,PASS,no,boiro_cgra_full
boiro_cgra,clock_arrival_clk_rp_shift_FF_ns,0.0642163,PASS,no,boiro_cgra_full
boiro_cgra,clock_arrival_clk_rp_shift_SS_ns,0.112998,PASS,no,boiro_cgra_full
boiro_cgra,clock_arrival_clk_rp_shift_TT_ns,0.0821142,PASS,no,boiro_cgra_full
boiro_cgra,clock_arrival_clk_shift_FF_ns,0.177257,PASS,no,boiro_cgra_full
boiro_cgra,clock_arrival_clk_shift_SS_ns,0.310037,PASS,no,boiro_cgra_full
boiro_cgra,clock_arrival_clk_shift_TT_ns,0.225124,PASS,no,boiro_cgra_full
boiro_cgra,clock_latency_ns,0.310037,PASS,no,boiro_cgra_full
boiro_cgra,clock_power_mw,0.43048,PASS,no,boiro_cgra_full
boiro_cgra,clock_skew_ns,0.038042,PASS,no,boiro_cgra_full
boiro_cgra,clock_slew_ps,20.667,PASS,no,boiro_cgra_full
boiro_cgra,combinational_power_mw,1.61786,PASS,no,boiro_cgra_full
boiro_cgra,control_mutants_percent,100,PASS,no,boiro_cgra_full
boiro_cgra,core_area_um2,43521,PASS,no,boiro_cgra_full
boiro_cgra,core_height_um,147.42,PASS,no,boiro_cgra_full
boiro_cgra,core_width_um,295.218,PASS,no,boiro_cgra_full
boiro_cgra,crossings,74,PASS,no,boiro_cgra_full
boiro_cgra,die_area_um2,44481.8,PASS,no,boiro_cgra_full
boiro_cgra,die_height_um,149.58,PASS,no,boiro_cgra_full
boiro_cgra,die_width_um,297.378,PASS,no,boiro_cgra_full
boiro_cgra,drc_stock_markers,96968,PASS,no,boiro_cgra_full
boiro_cgra,drc_violations,0,PASS,no,boiro_cgra_full
boiro_cgra,excepted_endpoints,296,PASS,no,boiro_cgra_full
boiro_cgra,exceptions,14,PASS,no,boiro_cgra_full
boiro_cgra,hold_slack_func_FF_ns,0.012195,PASS,no,boiro_cgra_full
boiro_cgra,hold_slack_func_SS_ns,0.021747,PASS,no,boiro_cgra_full
boiro_cgra,hold_slack_func_TT_ns,0.015049,PASS,no,boiro_cgra_full
boiro_cgra,hold_slack_ns,0.012195,PASS,no,boiro_cgra_full
boiro_cgra,hold_slack_shift_FF_ns,0.012195,PASS,no,boiro_cgra_full
boiro_cgra,hold_slack_shift_SS_ns,0.021747,PASS,no,boiro_cgra_full
boiro_cgra,hold_slack_shift_TT_ns,0.015049,PASS,no,boiro_cgra_full
boiro_cgra,internal_power_mw,1.39414,PASS,no,boiro_cgra_full
boiro_cgra,ir_drop_mv,8.398,PASS,no,boiro_cgra_full
boiro_cgra,ir_drop_pct,1.33302,PASS,no,boiro_cgra_full
boiro_cgra,leakage_power_mw,0.0615443,PASS,no,boiro_cgra_full
boiro_cgra,lines_percent,100,PASS,no,boiro_cgra_full
boiro_cgra,logic_cells,2052,PASS,no,boiro_cgra_full
boiro_cgra,macro_area_um2,29787.5,PASS,no,boiro_cgra_full
boiro_cgra,macro_power_mw,77.1127,PASS,no,boiro_cgra_full
boiro_cgra,max_delays_ns,0.909,PASS,no,boiro_cgra_full
boiro_cgra,mutants_percent,100,PASS,no,boiro_cgra_full
boiro_cgra,pad_power_mw,0,PASS,no,boiro_cgra_full
boiro_cgra,period_clk_ns,0.909,PASS,no,boiro_cgra_full
boiro_cgra,period_clk_rp_ns,4,PASS,no,boiro_cgra_full
boiro_cgra,period_ns,0.909,PASS,no,boiro_cgra_full
boiro_cgra,placed_cells,6574,PASS,no,boiro_cgra_full
boiro_cgra,port_skew_ns,0.0222414,PASS,no,boiro_cgra_full
boiro_cgra,power_mw,79.7272,PASS,no,boiro_cgra_full
boiro_cgra,registers,819,PASS,no,boiro_cgra_full
boiro_cgra,router_violations,0,PASS,no,boiro_cgra_full
boiro_cgra,rtl_simulation_s,3.212,PASS,no,boiro_cgra_full
boiro_cgra,sequential_power_mw,0.566131,PASS,no,boiro_cgra_full
boiro_cgra,setup_slack_func_FF_ns,0.394856,PASS,no,boiro_cgra_full
boiro_cgra,setup_slack_func_SS_ns,0.137646,PASS,no,boiro_cgra_full
boiro_cgra,setup_slack_func_TT_ns,0.348105,PASS,no,boiro_cgra_full
boiro_cgra,setup_slack_ns,0.137646,PASS,no,boiro_cgra_full
boiro_cgra,setup_slack_shift_FF_ns,0.855189,PASS,no,boiro_cgra_full
boiro_cgra,setup_slack_shift_SS_ns,0.805589,PASS,no,boiro_cgra_full
boiro_cgra,setup_slack_shift_TT_ns,0.837573,PASS,no,boiro_cgra_full
boiro_cgra,switching_power_mw,1.15879,PASS,no,boiro_cgra_full
boiro_cgra,synth_cells,2068,PASS,no,boiro_cgra_full
boiro_cgra,timed_endpoints,6474,PASS,no,boiro_cgra_full
boiro_cgra,utilisation_pct,70.5235,PASS,no,boiro_cgra_full
boiro_cgra,vias,59757,PASS,no,boiro_cgra_full
boiro_cgra,wire_capacitance_FF_pf,16.713,PASS,no,boiro_cgra_full
boiro_cgra,wire_capacitance_SS_pf,16.713,PASS,no,boiro_cgra_full
boiro_cgra,wire_capacitance_TT_pf,16.713,PASS,no,boiro_cgra_full
boiro_cgra,wire_length_M1_um,0,PASS,no,boiro_cgra_full
boiro_cgra,wire_length_M2_um,20853.4,PASS,no,boiro_cgra_full
boiro_cgra,wire_length_M3_um,13343.2,PASS,no,boiro_cgra_full
boiro_cgra,wire_length_M4_um,28978,PASS,no,boiro_cgra_full
boiro_cgra,wire_length_M5_um,10650.8,PASS,no,boiro_cgra_full
boiro_cgra,wire_length_M6_um,25098.6,PASS,no,boiro_cgra_full
boiro_cgra,wire_length_M7_um,7428.35,PASS,no,boiro_cgra_full
boiro_cgra,wire_length_M8_um,0,PASS,no,boiro_cgra_full
boiro_cgra,wire_length_M9_um,0,PASS,no,boiro_cgra_full
boiro_cgra,wire_length_Pad_um,0,PASS,no,boiro_cgra_full
boiro_cgra,wire_length_um,106352,PASS,no,boiro_cgra_full
boiro_cgra,workload_energy_nj,148.423,PASS,no,boiro_cgra_full
boiro_cgra,workload_ns,1861.63,PASS,no,boiro_cgra_full
boiro_tile,all_levels_cells,11400,PASS,yes,boiro_tile_release
boiro_tile,bench_cycles,3999,PASS,yes,boiro_tile_release
boiro_tile,bench_lost_samples,0,PASS,yes,boiro_tile_release
boiro_tile,bench_macs_per_cycle,32,PASS,yes,boiro_tile_release
boiro_tile,bench_max_cycles,10161,PASS,yes,boiro_tile_release
boiro_tile,bench_max_lost_samples,0,PASS,yes,boiro_tile_release
boiro_tile,bench_max_macs_per_cycle,32,PASS,yes,boiro_tile_release
boiro_tile,bench_max_passthrough_cycles,5,PASS,yes,boiro_tile_release
boiro_tile,bench_max_peak_end_ns,3613.73,PASS,yes,boiro_tile_release
boiro_tile,bench_max_peak_start_ns,1752.1,PASS,yes,boiro_tile_release
boiro_tile,bench_max_samples_in_per_cycle,4,PASS,yes,boiro_tile_release
boiro_tile,bench_max_samples_out_per_cycle,4,PASS,yes,boiro_tile_release
boiro_tile,bench_min_cycles,1593,PASS,yes,boiro_tile_release
boiro_tile,bench_min_lost_samples,0,PASS,yes,boiro_tile_release
boiro_tile,bench_min_macs_per_cycle,32,PASS,yes,boiro_tile_release
boiro_tile,bench_min_passthrough_cycles,5,PASS,yes,boiro_tile_release
boiro_tile,bench_min_peak_end_ns,3613.73,PASS,yes,boiro_tile_release
boiro_tile,bench_min_peak_start_ns,1752.1,PASS,yes,boiro_tile_release
boiro_tile,bench_min_samples_in_per_cycle,4,PASS,yes,boiro_tile_release
boiro_tile,bench_min_samples_out_per_cycle,4,PASS,yes,boiro_tile_release
boiro_tile,bench_passthrough_cycles,5,PASS,yes,boiro_tile_release
boiro_tile,bench_peak_end_ns,3613.73,PASS,yes,boiro_tile_release
boiro_tile,bench_peak_start_ns,1752.1,PASS,yes,boiro_tile_release
boiro_tile,bench_samples_in_per_cycle,4,PASS,yes,boiro_tile_release
boiro_tile,bench_samples_out_per_cycle,4,PASS,yes,boiro_tile_release
boiro_tile,branches_percent,100,PASS,yes,boiro_tile_release
boiro_tile,cell_area_um2,2222.21,PASS,yes,boiro_tile_release
boiro_tile,clock_arrival_clk_func_FF_ns,0.100042,PASS,yes,boiro_tile_release
boiro_tile,clock_arrival_clk_func_SS_ns,0.171786,PASS,yes,boiro_tile_release
boiro_tile,clock_arrival_clk_func_TT_ns,0.126004,PASS,yes,boiro_tile_release
boiro_tile,clock_arrival_clk_shift_FF_ns,0.100042,PASS,yes,boiro_tile_release
boiro_tile,clock_arrival_clk_shift_SS_ns,0.171786,PASS,yes,boiro_tile_release
boiro_tile,clock_arrival_clk_shift_TT_ns,0.126004,PASS,yes,boiro_tile_release
boiro_tile,clock_latency_ns,0.171786,PASS,yes,boiro_tile_release
boiro_tile,clock_power_mw,2.20437,PASS,yes,boiro_tile_release
boiro_tile,clock_skew_ns,0.023159,PASS,yes,boiro_tile_release
boiro_tile,clock_slew_ps,26.302,PASS,yes,boiro_tile_release
boiro_tile,combinational_power_mw,2.21662,PASS,yes,boiro_tile_release
boiro_tile,control_mutants_percent,100,PASS,yes,boiro_tile_release
boiro_tile,core_area_um2,3464.5,PASS,yes,boiro_tile_release
boiro_tile,core_height_um,58.86,PASS,yes,boiro_tile_release
boiro_tile,core_width_um,58.86,PASS,yes,boiro_tile_release
boiro_tile,crossings,0,PASS,yes,boiro_tile_release
boiro_tile,die_area_um2,3723.44,PASS,yes,boiro_tile_release
boiro_tile,die_height_um,61.02,PASS,yes,boiro_tile_release
boiro_tile,die_width_um,61.02,PASS,yes,boiro_tile_release
boiro_tile,drc_stock_markers,14303,PASS,yes,boiro_tile_release
boiro_tile,drc_violations,0,PASS,yes,boiro_tile_release
boiro_tile,excepted_endpoints,0,PASS,yes,boiro_tile_release
boiro_tile,exceptions,2,PASS,yes,boiro_tile_release
boiro_tile,hold_slack_func_FF_ns,0.008315,PASS,yes,boiro_tile_release
boiro_tile,hold_slack_func_SS_ns,0.025553,PASS,yes,boiro_tile_release
boiro_tile,hold_slack_func_TT_ns,0.015446,PASS,yes,boiro_tile_release
boiro_tile,hold_slack_ns,0.008315,PASS,yes,boiro_tile_release
boiro_tile,hold_slack_shift_FF_ns,0.008315,PASS,yes,boiro_tile_release
boiro_tile,hold_slack_shift_SS_ns,0.025553,PASS,yes,boiro_tile_release
boiro_tile,hold_slack_shift_TT_ns,0.015446,PASS,yes,boiro_tile_release
boiro_tile,internal_power_mw,6.53767,PASS,yes,boiro_tile_release
boiro_tile,ir_drop_mv,1.202,PASS,yes,boiro_tile_release
boiro_tile,ir_drop_pct,0.190794,PASS,yes,boiro_tile_release
boiro_tile,leakage_power_mw,0.130682,PASS,yes,boiro_tile_release
boiro_tile,lines_percent,100,PASS,yes,boiro_tile_release
boiro_tile,logic_cells,11400,PASS,yes,boiro_tile_release
boiro_tile,macro_area_um2,0,PASS,yes,boiro_tile_release
boiro_tile,macro_power_mw,0,PASS,yes,boiro_tile_release
boiro_tile,mutants_percent,96.6667,PASS,yes,boiro_tile_release
boiro_tile,pad_power_mw,0,PASS,yes,boiro_tile_release
boiro_tile,period_clk_ns,0.909,PASS,yes,boiro_tile_release
boiro_tile,period_ns,0.909,PASS,yes,boiro_tile_release
boiro_tile,placed_cells,13647,PASS,yes,boiro_tile_release
boiro_tile,port_skew_ns,0.0145483,PASS,yes,boiro_tile_release
boiro_tile,power_mw,9.63908,PASS,yes,boiro_tile_release
boiro_tile,registers,3114,PASS,yes,boiro_tile_release
boiro_tile,router_violations,0,PASS,yes,boiro_tile_release
boiro_tile,rtl_simulation_s,3.443,PASS,yes,boiro_tile_release
boiro_tile,sequential_power_mw,5.2181,PASS,yes,boiro_tile_release
boiro_tile,setup_slack_func_FF_ns,0.074363,PASS,yes,boiro_tile_release
boiro_tile,setup_slack_func_SS_ns,0.026069,PASS,yes,boiro_tile_release
boiro_tile,setup_slack_func_TT_ns,0.058819,PASS,yes,boiro_tile_release
boiro_tile,setup_slack_ns,0.026069,PASS,yes,boiro_tile_release
boiro_tile,setup_slack_shift_FF_ns,0.074363,PASS,yes,boiro_tile_release
boiro_tile,setup_slack_shift_SS_ns,0.032057,PASS,yes,boiro_tile_release
boiro_tile,setup_slack_shift_TT_ns,0.058819,PASS,yes,boiro_tile_release
boiro_tile,switching_power_mw,2.97074,PASS,yes,boiro_tile_release
boiro_tile,synth_cells,11405,PASS,yes,boiro_tile_release
boiro_tile,timed_endpoints,12900,PASS,yes,boiro_tile_release
boiro_tile,utilisation_pct,64.6945,PASS,yes,boiro_tile_release
boiro_tile,vias,132221,PASS,yes,boiro_tile_release
boiro_tile,wire_capacitance_FF_pf,11.6926,PASS,yes,boiro_tile_release
boiro_tile,wire_capacitance_SS_pf,11.6926,PASS,yes,boiro_tile_release
boiro_tile,wire_capacitance_TT_pf,11.6926,PASS,yes,boiro_tile_release
boiro_tile,wire_length_M1_um,0,PASS,yes,boiro_tile_release
boiro_tile,wire_length_M2_um,15992,PASS,yes,boiro_tile_release
boiro_tile,wire_length_M3_um,24628.1,PASS,yes,boiro_tile_release
boiro_tile,wire_length_M4_um,20145.5,PASS,yes,boiro_tile_release
boiro_tile,wire_length_M5_um,12109.3,PASS,yes,boiro_tile_release
boiro_tile,wire_length_M6_um,0,PASS,yes,boiro_tile_release
boiro_tile,wire_length_M7_um,0,PASS,yes,boiro_tile_release
boiro_tile,wire_length_M8_um,0,PASS,yes,boiro_tile_release
boiro_tile,wire_length_M9_um,0,PASS,yes,boiro_tile_release
boiro_tile,wire_length_Pad_um,0,PASS,yes,boiro_tile_release
boiro_tile,wire_length_um,72874.9,PASS,yes,boiro_tile_release
boiro_tile,workload_energy_nj,17.9444,PASS,yes,boiro_tile_release
boiro_tile,workload_ns,1861.63,PASS,yes,boiro_tile_release
boiro_cgra,all_levels_cells,93252,PASS,yes,boiro_cgra_release
boiro_cgra,bench_cycles,3999,PASS,yes,boiro_cgra_release
boiro_cgra,bench_lost_samples,0,PASS,yes,boiro_cgra_release
boiro_cgra,bench_macs_per_cycle,32,PASS,yes,boiro_cgra_release
boiro_cgra,bench_max_cycles,10161,PASS,yes,boiro_cgra_release
boiro_cgra,bench_max_lost_samples,0,PASS,yes,boiro_cgra_release
boiro_cgra,bench_max_macs_per_cycle,32,PASS,yes,boiro_cgra_release
boiro_cgra,bench_max_passthrough_cycles,5,PASS,yes,boiro_cgra_release
boiro_cgra,bench_max_peak_end_ns,3613.73,PASS,yes,boiro_cgra_release
boiro_cgra,bench_max_peak_start_ns,1752.1,PASS,yes,boiro_cgra_release
boiro_cgra,bench_max_samples_in_per_cycle,4,PASS,yes,boiro_cgra_release
boiro_cgra,bench_max_samples_out_per_cycle,4,PASS,yes,boiro_cgra_release
boiro_cgra,bench_min_cycles,1593,PASS,yes,boiro_cgra_release
boiro_cgra,bench_min_lost_samples,0,PASS,yes,boiro_cgra_release
boiro_cgra,bench_min_macs_per_cycle,32,PASS,yes,boiro_cgra_release
boiro_cgra,bench_min_passthrough_cycles,5,PASS,yes,boiro_cgra_release
boiro_cgra,bench_min_peak_end_ns,3613.73,PASS,yes,boiro_cgra_release
boiro_cgra,bench_min_peak_start_ns,1752.1,PASS,yes,boiro_cgra_release
boiro_cgra,bench_min_samples_in_per_cycle,4,PASS,yes,boiro_cgra_release
boiro_cgra,bench_min_samples_out_per_cycle,4,PASS,yes,boiro_cgra_release
boiro_cgra,bench_passthrough_cycles,5,PASS,yes,boiro_cgra_release
boiro_cgra,bench_peak_end_ns,3613.73,PASS,yes,boiro_cgra_release
boiro_cgra,bench_peak_start_ns,1752.1,PASS,yes,boiro_cgra_release
boiro_cgra,bench_samples_in_per_cycle,4,PASS,yes,boiro_cgra_release
boiro_cgra,bench_samples_out_per_cycle,4,PASS,yes,boiro_cgra_release
boiro_cgra,branches_percent,100,PASS,yes,boiro_cgra_release
boiro_cgra,cell_area_um2,750.535,PASS,yes,boiro_cgra_release
boiro_cgra,clock_arrival_clk_func_FF_ns,0.177257,PASS,yes,boiro_cgra_release
boiro_cgra,clock_arrival_clk_func_SS_ns,0.310037,PASS,yes,boiro_cgra_release
boiro_cgra,clock_arrival_clk_func_TT_ns,0.225124,PASS,yes,boiro_cgra_release
boiro_cgra,clock_arrival_clk_rp_func_FF_ns,0.0642163,PASS,yes,boiro_cgra_release
boiro_cgra,clock_arrival_clk_rp_func_SS_ns,0.112998,PASS,yes,boiro_cgra_release
boiro_cgra,clock_arrival_clk_rp_func_TT_ns,0.0821142,PASS,yes,boiro_cgra_release
boiro_cgra,clock_arrival_clk_rp_shift_FF_ns,0.0642163,PASS,yes,boiro_cgra_release
boiro_cgra,clock_arrival_clk_rp_shift_SS_ns,0.112998,PASS,yes,boiro_cgra_release
boiro_cgra,clock_arrival_clk_rp_shift_TT_ns,0.0821142,PASS,yes,boiro_cgra_release
boiro_cgra,clock_arrival_clk_shift_FF_ns,0.177257,PASS,yes,boiro_cgra_release
boiro_cgra,clock_arrival_clk_shift_SS_ns,0.310037,PASS,yes,boiro_cgra_release
boiro_cgra,clock_arrival_clk_shift_TT_ns,0.225124,PASS,yes,boiro_cgra_release
boiro_cgra,clock_latency_ns,0.310037,PASS,yes,boiro_cgra_release
boiro_cgra,clock_power_mw,0.43048,PASS,yes,boiro_cgra_release
boiro_cgra,clock_skew_ns,0.038042,PASS,yes,boiro_cgra_release
boiro_cgra,clock_slew_ps,20.667,PASS,yes,boiro_cgra_release
boiro_cgra,combinational_power_mw,1.61786,PASS,yes,boiro_cgra_release
boiro_cgra,control_mutants_percent,100,PASS,yes,boiro_cgra_release
boiro_cgra,core_area_um2,43521,PASS,yes,boiro_cgra_release
boiro_cgra,core_height_um,147.42,PASS,yes,boiro_cgra_release
boiro_cgra,core_width_um,295.218,PASS,yes,boiro_cgra_release
boiro_cgra,crossings,74,PASS,yes,boiro_cgra_release
boiro_cgra,die_area_um2,44481.8,PASS,yes,boiro_cgra_release
boiro_cgra,die_height_um,149.58,PASS,yes,boiro_cgra_release
boiro_cgra,die_width_um,297.378,PASS,yes,boiro_cgra_release
boiro_cgra,drc_stock_markers,96968,PASS,yes,boiro_cgra_release
boiro_cgra,drc_violations,0,PASS,yes,boiro_cgra_release
boiro_cgra,excepted_endpoints,296,PASS,yes,boiro_cgra_release
boiro_cgra,exceptions,14,PASS,yes,boiro_cgra_release
boiro_cgra,hold_slack_func_FF_ns,0.012195,PASS,yes,boiro_cgra_release
boiro_cgra,hold_slack_func_SS_ns,0.021747,PASS,yes,boiro_cgra_release
boiro_cgra,hold_slack_func_TT_ns,0.015049,PASS,yes,boiro_cgra_release
boiro_cgra,hold_slack_ns,0.012195,PASS,yes,boiro_cgra_release
boiro_cgra,hold_slack_shift_FF_ns,0.012195,PASS,yes,boiro_cgra_release
boiro_cgra,hold_slack_shift_SS_ns,0.021747,PASS,yes,boiro_cgra_release
boiro_cgra,hold_slack_shift_TT_ns,0.015049,PASS,yes,boiro_cgra_release
boiro_cgra,internal_power_mw,1.39414,PASS,yes,boiro_cgra_release
boiro_cgra,ir_drop_mv,8.398,PASS,yes,boiro_cgra_release
boiro_cgra,ir_drop_pct,1.33302,PASS,yes,boiro_cgra_release
boiro_cgra,leakage_power_mw,0.0615443,PASS,yes,boiro_cgra_release
boiro_cgra,lines_percent,100,PASS,yes,boiro_cgra_release
boiro_cgra,logic_cells,2052,PASS,yes,boiro_cgra_release
boiro_cgra,macro_area_um2,29787.5,PASS,yes,boiro_cgra_release
boiro_cgra,macro_power_mw,77.1127,PASS,yes,boiro_cgra_release
boiro_cgra,max_delays_ns,0.909,PASS,yes,boiro_cgra_release
boiro_cgra,mutants_percent,100,PASS,yes,boiro_cgra_release
boiro_cgra,pad_power_mw,0,PASS,yes,boiro_cgra_release
boiro_cgra,period_clk_ns,0.909,PASS,yes,boiro_cgra_release
boiro_cgra,period_clk_rp_ns,4,PASS,yes,boiro_cgra_release
boiro_cgra,period_ns,0.909,PASS,yes,boiro_cgra_release
boiro_cgra,placed_cells,6574,PASS,yes,boiro_cgra_release
boiro_cgra,port_skew_ns,0.0222414,PASS,yes,boiro_cgra_release
boiro_cgra,power_mw,79.7272,PASS,yes,boiro_cgra_release
boiro_cgra,registers,819,PASS,yes,boiro_cgra_release
boiro_cgra,router_violations,0,PASS,yes,boiro_cgra_release
boiro_cgra,rtl_simulation_s,3.005,PASS,yes,boiro_cgra_release
boiro_cgra,sequential_power_mw,0.566131,PASS,yes,boiro_cgra_release
boiro_cgra,setup_slack_func_FF_ns,0.394856,PASS,yes,boiro_cgra_release
boiro_cgra,setup_slack_func_SS_ns,0.137646,PASS,yes,boiro_cgra_release
boiro_cgra,setup_slack_func_TT_ns,0.348105,PASS,yes,boiro_cgra_release
boiro_cgra,setup_slack_ns,0.137646,PASS,yes,boiro_cgra_release
boiro_cgra,setup_slack_shift_FF_ns,0.855189,PASS,yes,boiro_cgra_release
boiro_cgra,setup_slack_shift_SS_ns,0.805589,PASS,yes,boiro_cgra_release
boiro_cgra,setup_slack_shift_TT_ns,0.837573,PASS,yes,boiro_cgra_release
boiro_cgra,switching_power_mw,1.15879,PASS,yes,boiro_cgra_release
boiro_cgra,synth_cells,2068,PASS,yes,boiro_cgra_release
boiro_cgra,timed_endpoints,6474,PASS,yes,boiro_cgra_release
boiro_cgra,utilisation_pct,70.5235,PASS,yes,boiro_cgra_release
boiro_cgra,vias,59757,PASS,yes,boiro_cgra_release
boiro_cgra,wire_capacitance_FF_pf,16.713,PASS,yes,boiro_cgra_release
boiro_cgra,wire_capacitance_SS_pf,16.713,PASS,yes,boiro_cgra_release
boiro_cgra,wire_capacitance_TT_pf,16.713,PASS,yes,boiro_cgra_release
boiro_cgra,wire_length_M1_um,0,PASS,yes,boiro_cgra_release
boiro_cgra,wire_length_M2_um,20853.4,PASS,yes,boiro_cgra_release
boiro_cgra,wire_length_M3_um,13343.2,PASS,yes,boiro_cgra_release
boiro_cgra,wire_length_M4_um,28978,PASS,yes,boiro_cgra_release
boiro_cgra,wire_length_M5_um,10650.8,PASS,yes,boiro_cgra_release
boiro_cgra,wire_length_M6_um,25098.6,PASS,yes,boiro_cgra_release
boiro_cgra,wire_length_M7_um,7428.35,PASS,yes,boiro_cgra_release
boiro_cgra,wire_length_M8_um,0,PASS,yes,boiro_cgra_release
boiro_cgra,wire_length_M9_um,0,PASS,yes,boiro_cgra_release
boiro_cgra,wire_length_Pad_um,0,PASS,yes,boiro_cgra_release
boiro_cgra,wire_length_um,106352,PASS,yes,boiro_cgra_release
boiro_cgra,workload_energy_nj,148.423,PASS,yes,boiro_cgra_release
boiro_cgra,workload_ns,1861.63,PASS,yes,boiro_cgra_release
