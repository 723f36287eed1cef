# Slow-corner timing of a synthesized netlist, worst paths by unit

set out $::env(TIMING_DIR)
file mkdir $out

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
read_sdc $::env(TIMING_SDC)

# Ideal clocks and no wires: this shows the logic depth that the RTL asks for, not the layout.
report_checks -path_delay max -group_path_count 20 -format end > $out/endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/worst_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
check_setup -verbose > $out/check_setup.txt

# Worst setup path ending in each unit
set ends [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set unit top
  regexp {^(u_[a-z0-9_]+)\.} $name -> unit
  dict lappend ends $unit $pin
}

set summary [open $out/summary.txt w]
puts $summary [format "%-12s %9s %9s %8s  %s" unit "slack ps" endpoints failing "worst endpoint"]
foreach unit [concat $::env(TIMING_UNITS) top] {
  if {![dict exists $ends $unit]} continue
  set pins [dict get $ends $unit]
  set worst 1e30
  set failing 0
  set endpoint ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack < 0} { incr failing }
    if {$slack < $worst} {
      set worst $slack
      set endpoint [get_full_name $pin]
    }
  }
  puts $summary [format "%-12s %9.1f %9d %8d  %s" $unit $worst [llength $pins] $failing $endpoint]
  report_checks -path_delay max -to $pins -digits 1 > $out/unit_$unit.txt
}
puts $summary ""
close $summary
report_wns -digits 1 >> $out/summary.txt
report_tns -digits 1 >> $out/summary.txt
report_worst_slack -min -digits 1 >> $out/summary.txt
