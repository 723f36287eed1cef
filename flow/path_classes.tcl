# Late endpoints by class, a class being a unit's register or port group with its bit indexes
# taken off, with the worst path of each class for scripts/path_classes.py

source [file dirname [info script]]/setup.tcl

set stage $::env(CLASSES_STAGE)
set margin $::env(CLASSES_MARGIN)
set out $::env(CLASSES_OUT)

# Placed stages have ideal clocks and estimated wires, later ones a tree and global routes
if {$stage in {place detail}} {
  load_stage $stage slow $::env(REPORT_SDC)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
} else {
  load_clocked_stage $stage slow $::env(REPORT_SDC)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -global_routing
}

proc class_of {name} {
  regsub {\$_[A-Z0-9_]+_$} [regsub {/[A-Za-z0-9_]+$} $name ""] "" name
  regsub -all {\[[0-9]+\]} $name "" name
  return $name
}

set classes [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
  set end [get_full_name [get_property $path endpoint]]
  set class [class_of $end]
  set slack [get_property $path slack]
  if {![dict exists $classes $class]} { dict set classes $class [list 0 0 1e9 ""] }
  lassign [dict get $classes $class] failing near worst worst_end
  if {$slack < 0} { incr failing }
  incr near
  if {$slack < $worst} { set worst $slack; set worst_end $end }
  dict set classes $class [list $failing $near $worst $worst_end]
}

set list [open $out.list w]
puts $list "stage $stage, margin $margin ps"
dict for {class figures} $classes {
  puts $list "$class [join $figures { }]"
}
close $list

proc endpoint_object {name} {
  set pins [get_pins -quiet $name]
  return [expr {[llength $pins] ? $pins : [get_ports $name]}]
}

set report [open $out.rpt w]
close $report
dict for {class figures} $classes {
  report_checks -path_delay max -to [endpoint_object [lindex $figures 3]] -group_path_count 1 \
    -format full_clock_expanded -fields {input_pins fanout} -digits 1 >> $out.rpt
}
