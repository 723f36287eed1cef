source [file dirname [info script]]/setup.tcl

# One corner a session: with several loaded, a fast view took the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set view [dict get $corner_views $corner]
set ::timing_views 1
load_clocked_stage final [list $corner] $::env(REPORT_SDC) $layout_dir/final.spef

set views $layout_dir/views
file mkdir $views
write_timing_model -library_name lewisia_zre_$view $views/lewisia_zre_$view.lib
report_checks -path_delay min_max -digits 1 > $views/check_$view.rpt

# Abstract and netlists, once: the netlist for the chip's timing and simulation without the
# physical-only cells, and one with them and the supply connections for its LVS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lewisia_zre.lef
  set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match {*FILLER*} [$master getName]] && [$master getName] ne $tap_master} continue
    $master getName
  }]]
  write_verilog -remove_cells $physical $views/lewisia_zre.v
  write_verilog -include_pwr_gnd $views/lewisia_zre_physical.v
}
