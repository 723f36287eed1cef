# Worst setup (slow corner) or hold (fast corner) slack at every port in the router's timer, on
# sign-off's extracted wires, as rows of sign-off's timing table, so that scripts/port_slack.py
# reads both alike

source [file dirname [info script]]/setup.tcl

set corner $::env(PORTS_CORNER)
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
load_clocked_stage final [list $corner] $::env(SDC_STEM).func.sdc $::env(PORTS_SPEF)
source $::env(PATHS_TIMING)

set table [open $::env(PORTS_TABLE) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set path [lindex [find_timing_paths -path_delay $side -from $port -sort_by_slack] 0]
    set kind $check
  } else {
    set path [lindex [find_timing_paths -path_delay $side -to $port -sort_by_slack] 0]
    set kind "output $check"
  }
  if {$path eq ""} continue
  set slack [get_property $path slack]
  if {$slack eq "INF"} continue
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $table [join [list slack $side $kind 0 [format %.6f [expr {$slack / 1000.0}]] $end $start] \t]
}
close $table
