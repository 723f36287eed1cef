name,figure,value
lewisia_zre,bench_busy_end_ns,372712
lewisia_zre,bench_busy_start_ns,331401
lewisia_zre,bench_cycles,457877
lewisia_zre,bench_output_interval_cycles,8
lewisia_zre,bench_taps_per_cycle,2
lewisia_zre,cell_area_um2,8435.93
lewisia_zre,core_area_um2,32136.7
lewisia_zre,die_area_um2,33726.7
lewisia_zre,excepted_endpoints,1164
lewisia_zre,exceptions,8
lewisia_zre,hold_slack_ns,0.007931
lewisia_zre,max_delays_ns,0.8138
lewisia_zre,period_ns,0.8138
lewisia_zre,power_mw,89.5235
lewisia_zre,setup_slack_ns,0.025923
lewisia_zre,synth_cells,45962
lewisia_zre,tap_cycles_per_output,16
lewisia_zre,timed_endpoints,46228
lewisia_zre,wire_length_um,476419
