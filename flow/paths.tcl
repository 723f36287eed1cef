# Worst paths of the final layout in one mode and corner, on the sign-off's extracted wires

source [file dirname [info script]]/setup.tcl

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set side [dict get {slow max fast min} $corner]
load_clocked_stage final [list $corner] $::env(SDC_STEM).$mode.sdc $::env(PATHS_SPEF)
source $::env(PATHS_TIMING)

set reports $layout_dir/reports
file mkdir $reports
set name paths_${mode}_[dict get $corner_views $corner]

# Five worst endpoints, each with its stages and input pins, so that wire and cell delays
# stand on lines of their own
set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
set paths [lrange $paths 0 4]
set endpoints [lmap path $paths { get_full_name [get_property $path endpoint] }]
set file [open $reports/$name.rpt w]
puts $file "mode $mode, corner $corner, wires from $::env(PATHS_SPEF)"
close $file
proc endpoint_object {name} {
  set pins [get_pins -quiet $name]
  return [expr {[llength $pins] ? $pins : [get_ports $name]}]
}
foreach endpoint $endpoints {
  report_checks -path_delay $side -to [endpoint_object $endpoint] \
    -format full_clock_expanded -fields {input_pins slew cap} -digits 1 >> $reports/$name.rpt
}

# Clock gate enables: the worst check at each gate, macro gates and register gates alike,
# read with the derate still in place
set file [open $reports/$name.gates w]
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set pin [get_pins [get_full_name $inst]/ENA]
  set path [lindex [find_timing_paths -path_delay $side -to $pin] 0]
  if {$path eq ""} {
    puts $file "[get_full_name $inst] unconstrained"
  } else {
    puts $file [format "%s %.1f" [get_full_name $inst] [get_property $path slack]]
  }
}
close $file

# The same endpoints without on-chip variation: the difference is what the derate costs
set file [open $reports/$name.derate w]
foreach path $paths endpoint $endpoints {
  puts $file [format "%s %.1f" $endpoint [get_property $path slack]]
}
unset_timing_derate
foreach endpoint $endpoints {
  set path [lindex [find_timing_paths -path_delay $side -to [endpoint_object $endpoint]] 0]
  puts $file [format "%s %.1f no_derate" $endpoint [get_property $path slack]]
}
close $file
