name,figure,value
lewisia_zre,bench_busy_end_ns,370086
lewisia_zre,bench_busy_start_ns,331401
lewisia_zre,bench_cycles,454650
lewisia_zre,bench_header_latency_ch0_status1,22
lewisia_zre,bench_header_latency_ch0_status2,22
lewisia_zre,bench_header_latency_ch1_status1,22
lewisia_zre,bench_header_latency_ch1_status2,22
lewisia_zre,bench_output_interval_cycles,8
lewisia_zre,bench_taps_per_cycle,2
lewisia_zre,cell_area_um2,8549.67
lewisia_zre,core_area_um2,32136.7
lewisia_zre,die_area_um2,33726.7
lewisia_zre,excepted_endpoints,1184
lewisia_zre,exceptions,8
lewisia_zre,hold_slack_ns,0.010239
lewisia_zre,max_delays_ns,0.8138
lewisia_zre,period_ns,0.8138
lewisia_zre,power_mw,54.1104
lewisia_zre,setup_slack_ns,0.027919
lewisia_zre,synth_cells,45621
lewisia_zre,tap_cycles_per_output,16
lewisia_zre,timed_endpoints,46470
lewisia_zre,wire_length_um,480362
lewisia_zre_eco1,bench_busy_end_ns,370086
lewisia_zre_eco1,bench_busy_start_ns,331401
lewisia_zre_eco1,bench_cycles,454650
lewisia_zre_eco1,bench_header_latency_ch0_status1,22
lewisia_zre_eco1,bench_header_latency_ch0_status2,22
lewisia_zre_eco1,bench_header_latency_ch1_status1,22
lewisia_zre_eco1,bench_header_latency_ch1_status2,22
lewisia_zre_eco1,bench_output_interval_cycles,8
lewisia_zre_eco1,bench_taps_per_cycle,2
lewisia_zre_eco1,cell_area_um2,8562.1
lewisia_zre_eco1,core_area_um2,32136.7
lewisia_zre_eco1,die_area_um2,33726.7
lewisia_zre_eco1,excepted_endpoints,1180
lewisia_zre_eco1,exceptions,8
lewisia_zre_eco1,hold_slack_ns,0.006944
lewisia_zre_eco1,max_delays_ns,0.8138
lewisia_zre_eco1,period_ns,0.8138
lewisia_zre_eco1,power_mw,54.1388
lewisia_zre_eco1,setup_slack_ns,0.026189
lewisia_zre_eco1,synth_cells,45224
lewisia_zre_eco1,tap_cycles_per_output,16
lewisia_zre_eco1,timed_endpoints,46454
lewisia_zre_eco1,wire_length_um,471698
lewisia_zre_fast,bench_busy_end_ns,369379
lewisia_zre_fast,bench_busy_start_ns,331061
lewisia_zre_fast,bench_cycles,544807
lewisia_zre_fast,bench_header_latency_ch0_status1,22
lewisia_zre_fast,bench_header_latency_ch0_status2,22
lewisia_zre_fast,bench_header_latency_ch1_status1,22
lewisia_zre_fast,bench_header_latency_ch1_status2,22
lewisia_zre_fast,bench_output_interval_cycles,8
lewisia_zre_fast,bench_taps_per_cycle,2
lewisia_zre_fast,cell_area_um2,9096.56
lewisia_zre_fast,core_area_um2,32136.7
lewisia_zre_fast,die_area_um2,33726.7
lewisia_zre_fast,excepted_endpoints,1184
lewisia_zre_fast,exceptions,8
lewisia_zre_fast,hold_slack_ns,0.007695
lewisia_zre_fast,max_delays_ns,0.6781
lewisia_zre_fast,period_ns,0.6781
lewisia_zre_fast,power_mw,67.8065
lewisia_zre_fast,setup_slack_ns,0.003922
lewisia_zre_fast,synth_cells,47461
lewisia_zre_fast,tap_cycles_per_output,16
lewisia_zre_fast,timed_endpoints,49662
lewisia_zre_fast,wire_length_um,482718
lewisia_zre_fast_eco1,bench_busy_end_ns,369379
lewisia_zre_fast_eco1,bench_busy_start_ns,331061
lewisia_zre_fast_eco1,bench_cycles,544807
lewisia_zre_fast_eco1,bench_header_latency_ch0_status1,22
lewisia_zre_fast_eco1,bench_header_latency_ch0_status2,22
lewisia_zre_fast_eco1,bench_header_latency_ch1_status1,22
lewisia_zre_fast_eco1,bench_header_latency_ch1_status2,22
lewisia_zre_fast_eco1,bench_output_interval_cycles,8
lewisia_zre_fast_eco1,bench_taps_per_cycle,2
lewisia_zre_fast_eco1,cell_area_um2,9005.35
lewisia_zre_fast_eco1,core_area_um2,32136.7
lewisia_zre_fast_eco1,die_area_um2,33726.7
lewisia_zre_fast_eco1,excepted_endpoints,1188
lewisia_zre_fast_eco1,exceptions,8
lewisia_zre_fast_eco1,hold_slack_ns,0.009093
lewisia_zre_fast_eco1,max_delays_ns,0.6781
lewisia_zre_fast_eco1,period_ns,0.6781
lewisia_zre_fast_eco1,power_mw,67.2022
lewisia_zre_fast_eco1,setup_slack_ns,0.006109
lewisia_zre_fast_eco1,synth_cells,47284
lewisia_zre_fast_eco1,tap_cycles_per_output,16
lewisia_zre_fast_eco1,timed_endpoints,49650
lewisia_zre_fast_eco1,wire_length_um,482556
lewisia_zre_final,bench_busy_end_ns,378115
lewisia_zre_final,bench_busy_start_ns,332681
lewisia_zre_final,bench_cycles,464514
lewisia_zre_final,bench_header_latency_ch0_status1,22
lewisia_zre_final,bench_header_latency_ch0_status2,22
lewisia_zre_final,bench_header_latency_ch1_status1,22
lewisia_zre_final,bench_header_latency_ch1_status2,22
lewisia_zre_final,bench_output_interval_cycles,8
lewisia_zre_final,bench_taps_per_cycle,2
lewisia_zre_final,cell_area_um2,9369.41
lewisia_zre_final,core_area_um2,32136.7
lewisia_zre_final,die_area_um2,33726.7
lewisia_zre_final,excepted_endpoints,1696
lewisia_zre_final,exceptions,8
lewisia_zre_final,hold_slack_ns,0.006627
lewisia_zre_final,max_delays_ns,0.8138
lewisia_zre_final,period_ns,0.8138
lewisia_zre_final,power_mw,55.2553
lewisia_zre_final,setup_slack_ns,0.03164
lewisia_zre_final,synth_cells,50174
lewisia_zre_final,tap_cycles_per_output,16
lewisia_zre_final,timed_endpoints,49274
lewisia_zre_final,wire_length_um,497872
lewisia_zre_final_eco1,bench_busy_end_ns,378115
lewisia_zre_final_eco1,bench_busy_start_ns,332681
lewisia_zre_final_eco1,bench_cycles,464514
lewisia_zre_final_eco1,bench_header_latency_ch0_status1,22
lewisia_zre_final_eco1,bench_header_latency_ch0_status2,22
lewisia_zre_final_eco1,bench_header_latency_ch1_status1,22
lewisia_zre_final_eco1,bench_header_latency_ch1_status2,22
lewisia_zre_final_eco1,bench_output_interval_cycles,8
lewisia_zre_final_eco1,bench_taps_per_cycle,2
lewisia_zre_final_eco1,cell_area_um2,9366.22
lewisia_zre_final_eco1,core_area_um2,32136.7
lewisia_zre_final_eco1,die_area_um2,33726.7
lewisia_zre_final_eco1,excepted_endpoints,1692
lewisia_zre_final_eco1,exceptions,8
lewisia_zre_final_eco1,hold_slack_ns,0.009758
lewisia_zre_final_eco1,max_delays_ns,0.8138
lewisia_zre_final_eco1,period_ns,0.8138
lewisia_zre_final_eco1,power_mw,54.6684
lewisia_zre_final_eco1,setup_slack_ns,0.024877
lewisia_zre_final_eco1,synth_cells,50320
lewisia_zre_final_eco1,tap_cycles_per_output,16
lewisia_zre_final_eco1,timed_endpoints,49258
lewisia_zre_final_eco1,wire_length_um,497073
lewisia_zre_final_fast,bench_busy_end_ns,372583
lewisia_zre_final_fast,bench_busy_start_ns,332341
lewisia_zre_final_fast,bench_cycles,549532
lewisia_zre_final_fast,bench_header_latency_ch0_status1,22
lewisia_zre_final_fast,bench_header_latency_ch0_status2,22
lewisia_zre_final_fast,bench_header_latency_ch1_status1,22
lewisia_zre_final_fast,bench_header_latency_ch1_status2,22
lewisia_zre_final_fast,bench_output_interval_cycles,8
lewisia_zre_final_fast,bench_taps_per_cycle,2
lewisia_zre_final_fast,cell_area_um2,9468.03
lewisia_zre_final_fast,core_area_um2,32136.7
lewisia_zre_final_fast,die_area_um2,33726.7
lewisia_zre_final_fast,excepted_endpoints,1732
lewisia_zre_final_fast,exceptions,8
lewisia_zre_final_fast,hold_slack_ns,0.008155
lewisia_zre_final_fast,max_delays_ns,0.6781
lewisia_zre_final_fast,period_ns,0.6781
lewisia_zre_final_fast,power_mw,68.0501
lewisia_zre_final_fast,setup_slack_ns,0.005349
lewisia_zre_final_fast,synth_cells,51300
lewisia_zre_final_fast,tap_cycles_per_output,16
lewisia_zre_final_fast,timed_endpoints,50054
lewisia_zre_final_fast,wire_length_um,494334
lewisia_zre_final_fast_eco1,bench_busy_end_ns,372583
lewisia_zre_final_fast_eco1,bench_busy_start_ns,332341
lewisia_zre_final_fast_eco1,bench_cycles,549532
lewisia_zre_final_fast_eco1,bench_header_latency_ch0_status1,22
lewisia_zre_final_fast_eco1,bench_header_latency_ch0_status2,22
lewisia_zre_final_fast_eco1,bench_header_latency_ch1_status1,22
lewisia_zre_final_fast_eco1,bench_header_latency_ch1_status2,22
lewisia_zre_final_fast_eco1,bench_output_interval_cycles,8
lewisia_zre_final_fast_eco1,bench_taps_per_cycle,2
lewisia_zre_final_fast_eco1,cell_area_um2,9427.79
lewisia_zre_final_fast_eco1,core_area_um2,32136.7
lewisia_zre_final_fast_eco1,die_area_um2,33726.7
lewisia_zre_final_fast_eco1,excepted_endpoints,1728
lewisia_zre_final_fast_eco1,exceptions,8
lewisia_zre_final_fast_eco1,hold_slack_ns,0.006508
lewisia_zre_final_fast_eco1,max_delays_ns,0.6781
lewisia_zre_final_fast_eco1,period_ns,0.6781
lewisia_zre_final_fast_eco1,power_mw,68.3331
lewisia_zre_final_fast_eco1,setup_slack_ns,0.005425
lewisia_zre_final_fast_eco1,synth_cells,50937
lewisia_zre_final_fast_eco1,tap_cycles_per_output,16
lewisia_zre_final_fast_eco1,timed_endpoints,50036
lewisia_zre_final_fast_eco1,wire_length_um,500177
