source [file dirname [info script]]/setup.tcl

load_clocked_stage clock {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set reports $layout_dir/reports
file mkdir $reports

# Global routing
# A margin on every layer spreads the routes, so that the bank channels' mouths do not fill
# past what detailed routing can close.
set_global_routing_layer_adjustment M2-M7 0.15
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Setup repair here keeps each cell's threshold voltage and size unless a path fails. Sizing
# the whole design again for area moved about a thousand short paths under the hold margin,
# and their hold buffers went into the bank channels, which were already the fullest rows.
# Slew and load keep a tenth of their limits in hand for extraction.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_vt_swap -skip_size_down
repair_timing -hold -hold_margin 1
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

# Nets that the update sends round crowded gcells can turn late, so they get a second repair.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_vt_swap -skip_size_down
repair_timing -hold -hold_margin 1
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $layout_dir/global_route.odb

# Detailed routing
# Routing stops early, with its violations left, once the file route.stop appears in the
# layout folder, so a run that does not converge can be ended and still be looked at.
file delete $layout_dir/route.stop
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 \
  -droute_stop_file $layout_dir/route.stop -verbose 1

save_stage route
