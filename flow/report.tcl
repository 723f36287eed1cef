source [file dirname [info script]]/setup.tcl

read_views
read_db $layout_dir/detail.odb
read_timing $::env(REPORT_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $layout_dir/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Utilization: cells without taps over the core left by the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/summary.rpt w]
puts $summary [format "core %.2f x %.2f um, macros %.1f um2, cells %.1f um2, utilization %.1f%%" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $macro_area $cell_area \
  [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# Timing at the slow corner with wires estimated from placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.rpt

# Late endpoints by unit, the instance under the top, down to a 50 ps margin
set units [dict create]
set tns 0.0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 50] {
  set pin [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $pin ./] 0]
  if {![string match u_* $unit]} { set unit port }
  set slack [get_property $path slack]
  if {$slack < 0} { set tns [expr {$tns + $slack}] }
  if {![dict exists $units $unit]} { dict set units $unit [list 0 0 1e9 ""] }
  lassign [dict get $units $unit] failing near worst worst_pin
  if {$slack < 0} { incr failing }
  if {$slack < $worst} { set worst $slack; set worst_pin $pin }
  dict set units $unit [list $failing [incr near] $worst $worst_pin]
}
set setup_wns [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold_wns [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps (no tree, no hold repair)" \
  $setup_wns $tns $hold_wns]
puts $summary [format "%-12s %8s %8s %9s  %s" unit "< 0 ps" "< 50 ps" "worst ps" "worst endpoint"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] failing near worst pin
  puts $summary [format "%-12s %8d %8d %9.1f  %s" $unit $failing $near $worst $pin]
}

# Static drop on the supplies at the slow corner, inputs toggling at 0.2 per cycle
set_power_activity -input -activity 0.2
sta::with_output_to_variable power_text { report_power }
set power_log [open $reports/power.rpt w]
puts $power_log $power_text
foreach net {VDD VSS} {
  sta::with_output_to_variable drop_text { analyze_power_grid -net $net -source_type FULL }
  puts $power_log $drop_text
  regexp {Percentage drop\s*:\s*(\S+)} $drop_text -> percent
  puts $summary "$net static drop $percent %"
}
close $power_log

# Global routing for congestion
sta::with_output_to_variable route_messages {
  global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
}
set route_log [open $reports/global_route.rpt w]
puts $route_log $route_messages
close $route_log
foreach line [split $route_messages \n] {
  if {[regexp {^Total\s} $line]} { puts $summary "global route (resource, demand, usage, overflow H/V/total): $line" }
}
close $summary
