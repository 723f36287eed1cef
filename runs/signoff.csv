name,figure,value
lewisia_zre,bench_busy_end_ns,372712
lewisia_zre,bench_busy_start_ns,331401
lewisia_zre,bench_cycles,457877
lewisia_zre,bench_output_interval_cycles,8
lewisia_zre,bench_taps_per_cycle,2
lewisia_zre,cell_area_um2,8295.57
lewisia_zre,core_area_um2,32136.7
lewisia_zre,die_area_um2,33726.7
lewisia_zre,excepted_endpoints,1164
lewisia_zre,exceptions,8
lewisia_zre,hold_slack_ns,0.007847
lewisia_zre,max_delays_ns,0.8138
lewisia_zre,period_ns,0.8138
lewisia_zre,power_mw,89.1665
lewisia_zre,setup_slack_ns,0.030357
lewisia_zre,synth_cells,45040
lewisia_zre,tap_cycles_per_output,16
lewisia_zre,timed_endpoints,46228
lewisia_zre,wire_length_um,459156
lewisia_zre_final,bench_busy_end_ns,381077
lewisia_zre_final,bench_busy_start_ns,332681
lewisia_zre_final,bench_cycles,468153
lewisia_zre_final,bench_output_interval_cycles,8
lewisia_zre_final,bench_taps_per_cycle,2
lewisia_zre_final,cell_area_um2,9058.06
lewisia_zre_final,core_area_um2,32136.7
lewisia_zre_final,die_area_um2,33726.7
lewisia_zre_final,excepted_endpoints,1676
lewisia_zre_final,exceptions,8
lewisia_zre_final,hold_slack_ns,0.007536
lewisia_zre_final,max_delays_ns,0.8138
lewisia_zre_final,period_ns,0.8138
lewisia_zre_final,power_mw,89.6246
lewisia_zre_final,setup_slack_ns,0.034001
lewisia_zre_final,synth_cells,50635
lewisia_zre_final,tap_cycles_per_output,16
lewisia_zre_final,timed_endpoints,49032
lewisia_zre_final,wire_length_um,490225
