name,figure,value
lewisia_zre,bench_busy_end_ns,370086
lewisia_zre,bench_busy_start_ns,331401
lewisia_zre,bench_cycles,454650
lewisia_zre,bench_output_interval_cycles,8
lewisia_zre,bench_taps_per_cycle,2
lewisia_zre,cell_area_um2,8405.88
lewisia_zre,core_area_um2,32136.7
lewisia_zre,die_area_um2,33726.7
lewisia_zre,excepted_endpoints,1164
lewisia_zre,exceptions,8
lewisia_zre,hold_slack_ns,0.008663
lewisia_zre,max_delays_ns,0.8138
lewisia_zre,period_ns,0.8138
lewisia_zre,power_mw,54.0166
lewisia_zre,setup_slack_ns,0.02808
lewisia_zre,synth_cells,44949
lewisia_zre,tap_cycles_per_output,16
lewisia_zre,timed_endpoints,46278
lewisia_zre,wire_length_um,468466
lewisia_zre_final,bench_busy_end_ns,378115
lewisia_zre_final,bench_busy_start_ns,332681
lewisia_zre_final,bench_cycles,464514
lewisia_zre_final,bench_output_interval_cycles,8
lewisia_zre_final,bench_taps_per_cycle,2
lewisia_zre_final,cell_area_um2,9163.08
lewisia_zre_final,core_area_um2,32136.7
lewisia_zre_final,die_area_um2,33726.7
lewisia_zre_final,excepted_endpoints,1676
lewisia_zre_final,exceptions,8
lewisia_zre_final,hold_slack_ns,0.008373
lewisia_zre_final,max_delays_ns,0.8138
lewisia_zre_final,period_ns,0.8138
lewisia_zre_final,power_mw,54.3074
lewisia_zre_final,setup_slack_ns,0.031023
lewisia_zre_final,synth_cells,50113
lewisia_zre_final,tap_cycles_per_output,16
lewisia_zre_final,timed_endpoints,49082
lewisia_zre_final,wire_length_um,486899
