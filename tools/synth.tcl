# Synthesis at the slow corner, settings from tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out/reports

# Libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Registers stay as written. Without this, registers that are constant or equal from reset
# on are dropped or joined, and sign-off's RTL comparison can no longer pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set parameters {}
foreach setting $::env(SYNTH_PARAMS) {
  lappend parameters -parameter $setting
}
read_rtl -top $top -arrays bits {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Reports
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_cell_usage -flat > $out/reports/cell_usage.txt
report_checks -path_count 20 -group_path_count 20 > $out/reports/paths.txt
write_netlist $out/$top.synth.v

# Cell counts by kind, Vt and unit
set kinds {cells flops clock_gates buffers ties LVT RVT SLVT macros}
set vt_of {_R RVT _L LVT _SL SLVT}
foreach kind $kinds {
  dict set count $kind 0
  dict set area $kind 0.0
}
set unit_flops [dict create]
proc add {kind value} {
  upvar count count area area
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + $value}]
}

foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    add macros $cell_area
    continue
  }
  add cells $cell_area
  regexp {_ASAP7_75t(_[A-Z]+)$} $master -> suffix
  add [dict get $vt_of $suffix] $cell_area
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    add flops $cell_area
    set unit top
    regexp {^(u_[a-z0-9_]+)\.} [get_full_name $cell] -> unit
    dict incr unit_flops $unit
  }
  if {[regexp {^ICG} $master]} { add clock_gates $cell_area }
  if {[regexp {^(BUF|INV|HB)} $master]} { add buffers $cell_area }
  if {[regexp {^TIE} $master]} { add ties $cell_area }
}

set report [open $out/reports/cell_counts.txt w]
puts $report [format "%-16s %8s %12s" kind cells "area um2"]
foreach kind $kinds {
  puts $report [format "%-16s %8d %12.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts $report ""
puts $report [format "%-16s %8s" unit flops]
foreach unit [lsort [dict keys $unit_flops]] {
  puts $report [format "%-16s %8d" $unit [dict get $unit_flops $unit]]
}
close $report
