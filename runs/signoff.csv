name,figure,value
lewisia_zre,bench_busy_end_ns,372712
lewisia_zre,bench_busy_start_ns,331401
lewisia_zre,bench_cycles,457877
lewisia_zre,bench_output_interval_cycles,8
lewisia_zre,bench_taps_per_cycle,2
lewisia_zre,cell_area_um2,8324.89
lewisia_zre,core_area_um2,32136.7
lewisia_zre,die_area_um2,33726.7
lewisia_zre,excepted_endpoints,1164
lewisia_zre,exceptions,8
lewisia_zre,hold_slack_ns,0.002848
lewisia_zre,max_delays_ns,0.8138
lewisia_zre,period_ns,0.8138
lewisia_zre,power_mw,89.207
lewisia_zre,setup_slack_ns,0.03946
lewisia_zre,synth_cells,46484
lewisia_zre,tap_cycles_per_output,16
lewisia_zre,timed_endpoints,46228
lewisia_zre,wire_length_um,464127
lewisia_zre_final,bench_busy_end_ns,381077
lewisia_zre_final,bench_busy_start_ns,332681
lewisia_zre_final,bench_cycles,468153
lewisia_zre_final,bench_output_interval_cycles,8
lewisia_zre_final,bench_taps_per_cycle,2
lewisia_zre_final,cell_area_um2,9037.75
lewisia_zre_final,core_area_um2,32136.7
lewisia_zre_final,die_area_um2,33726.7
lewisia_zre_final,excepted_endpoints,1676
lewisia_zre_final,exceptions,8
lewisia_zre_final,hold_slack_ns,0.009369
lewisia_zre_final,max_delays_ns,0.8138
lewisia_zre_final,period_ns,0.8138
lewisia_zre_final,power_mw,89.6984
lewisia_zre_final,setup_slack_ns,0.024067
lewisia_zre_final,synth_cells,50896
lewisia_zre_final,tap_cycles_per_output,16
lewisia_zre_final,timed_endpoints,49032
lewisia_zre_final,wire_length_um,490680
