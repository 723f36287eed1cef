# Timing repair on the routed layout, for flow/eco.tcl
# The router's own routed repair extracts the wires, repairs setup, hold, slew and load on
# them, routes the changed nets again and takes back a round that made things worse.

repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -setup_margin 5 -hold_margin 1 -design_args {-slew_margin 10 -cap_margin 10} \
  -route_args [list -droute_end_iter 64 -output_drc $reports/eco_drc.rpt]
