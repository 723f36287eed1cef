source [file dirname [info script]]/setup.tcl

read_views {slow fast}
read_db $layout_dir/eco.odb
set reports $layout_dir/reports
file mkdir $reports

# Fill every row
# The rows carry the implant of their neighbours, so each threshold voltage needs its own fillers.
set fillers [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $fillers
global_connect
check_placement

# Final checks
check_antennas -report_file $reports/antenna.rpt
drt::check_drc -output_file $reports/final_drc.rpt

# Final views, written before extraction, which drops the router's patches
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v

# Timing on extracted wires, each corner, with the constraints read after the wires as in
# sign-off
# Extraction refuses a layout with shorts. The reports then fall back on placement estimates,
# and say so in their first line, so that an unclean route still gets its timing looked at.
set ::clock_tree_built 1
set wires extracted
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "extraction refused: $message"
  set wires "estimated from placement"
  read_timing $::env(REPORT_SDC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  write_spef $layout_dir/final.spef
  read_spef $layout_dir/final.spef
  read_timing $::env(REPORT_SDC)
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  foreach side {max min} {
    set file [open $reports/final_${side}_$corner.rpt w]
    puts $file "wires $wires"
    close $file
    report_checks -path_delay $side -corner $corner -group_path_count 5 -format full_clock_expanded \
      -digits 1 >> $reports/final_${side}_$corner.rpt
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
