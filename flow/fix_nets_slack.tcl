source [file dirname [info script]]/setup.tcl

# Parent's slack of the nets whose wiring a metal fix changed
# NETS_FILE lists them (scripts/layer_diff.py --nets). For each net of the parent, the worst setup
# slack at the slow corner and the worst hold slack at the fast corner through its driver, on the
# parent's own extracted wires; nets that the fix made have no parent slack. A net within the floor
# of the setup limit fails the check. One within the floor of the hold limit is listed: the fix
# only adds load to an existing net, which slows its paths, so its hold is judged after the fix,
# by sign-off at the fast corner.
set ::clock_tree_built 1
read_views {slow fast}
read_db $::env(FIX_START)
read_spef [file rootname $::env(FIX_START)].spef
read_timing $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set floor $::env(FIX_SLACK_FLOOR)

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
  }
  foreach bterm [$net getBTerms] { return [get_ports [$bterm getName]] }
  return ""
}
proc value {text} { expr {$text eq "" || $text eq "INF" ? 1e9 : $text} }

set file [open $::env(NETS_FILE)]
set names [split [string trim [read $file]] \n]
close $file
set out [open $::env(NETS_OUT) w]
puts $out [format "%-44s %10s %10s" net setup_ps hold_ps]
set counts [dict create new 0 parent 0 tie 0 setup 0 hold 0]
foreach name $names {
  set name [string map {\\ ""} $name]
  set net [$block findNet $name]
  if {$net eq "NULL"} { dict incr counts new; continue }
  if {[string match spare*_low_* $name]} { dict incr counts tie; continue }
  dict incr counts parent
  set pin [driver_pin $net]
  if {$pin eq ""} { puts $out [format "%-44s %10s %10s" $name - -]; continue }
  set setup [value [get_property $pin slack_max]]
  set hold [value [get_property $pin slack_min]]
  set mark ""
  if {$setup < $floor} { dict incr counts setup; append mark "  setup below $floor ps" }
  if {$hold < $floor} { dict incr counts hold; append mark "  hold below $floor ps" }
  puts $out [format "%-44s %10.1f %10.1f%s" $name $setup $hold $mark]
}
close $out
puts "fix nets: [dict get $counts new] new, [dict get $counts tie] spare ties, [dict get $counts parent] of the\
  parent, of them [dict get $counts setup] within $floor ps of the setup limit and [dict get $counts hold] of the hold limit"
if {[dict get $counts setup]} { puts "FAIL nets within $floor ps of the setup limit rewired, see $::env(NETS_OUT)"; exit 1 }
puts "fix nets check: passed"
