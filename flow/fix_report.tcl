# Timing of a metal fix's final layout on extracted wires, with the fix's new paths at the slow
# corner; sourced at the end of flow/metal_fix.tcl and flow/fix_finish.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef
read_timing $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set fix_nets [get_nets fix1_*]
report_checks -path_delay max -corner slow -through $fix_nets -group_path_count 12 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $reports/fix_paths_max_slow.rpt
report_checks -path_delay min -corner fast -through $fix_nets -group_path_count 12 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $reports/fix_paths_min_fast.rpt
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -corner $corner -group_path_count 5 -format full_clock_expanded \
      -digits 1 > $reports/final_${side}_$corner.rpt
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
