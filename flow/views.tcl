source [file dirname [info script]]/setup.tcl

# One corner a session: with several loaded, a fast view took the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set view [dict get $corner_views $corner]
set ::timing_views 1
load_clocked_stage final [list $corner] $::env(REPORT_SDC)
read_spef $layout_dir/final.spef

set views $layout_dir/views
file mkdir $views
write_timing_model -library_name lewisia_zre_$view $views/lewisia_zre_$view.lib
report_checks -path_delay min_max -digits 1 > $views/check_$view.rpt

# Abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lewisia_zre.lef
}
