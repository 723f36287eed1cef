# Hold repair trial on the placed design

source [file dirname [info script]]/setup.tcl

load_stage detail {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }

# Hold repair with ideal clocks at both corners shows how much room the hold buffers take in
# each region: the macro inputs want 50 ps, and scan hops between neighbours need some too.
# The result is written aside as a DEF for the check and goes no further.
estimate_parasitics -placement
repair_timing -hold
detailed_placement
check_placement

report_worst_slack -min -digits 1
write_def $layout_dir/hold_trial.def
