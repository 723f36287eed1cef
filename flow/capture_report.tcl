# Capture interface of a routed layout: port paths, write bus and where u_capture sits

source [file dirname [info script]]/setup.tcl

set corner $::env(CAPTURE_CORNER)
set side [dict get {slow max fast min} $corner]
set view [dict get $corner_views $corner]
set spef [expr {[info exists ::env(CAPTURE_SPEF)] ? $::env(CAPTURE_SPEF) : ""}]
load_clocked_stage final [list $corner] $::env(REPORT_SDC) $spef

# A layout that extraction refused (shorts left by the router) is timed on placement estimates,
# as in the finish stage, so that a trial can still be set beside its control.
if {$spef eq ""} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Floorplan regions
# Bank channels first, then the rest of the core by the band's top edge and the west edge of
# the coefficient pairs, as the floorplan check splits it.
set band {}
set coef_lx 1e9
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] \
    $history_master { lappend band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } \
    $coef_master { set coef_lx [expr {min($coef_lx, double([$box xMin]) / $dbu)}] }
}
set band_ux [expr {double([tcl::mathfunc::max {*}[lmap box $band { lindex $box 2 }]]) / $dbu}]
set band_uy [expr {double([tcl::mathfunc::max {*}[lmap box $band { lindex $box 3 }]]) / $dbu}]
set regions {}
set index 0
foreach channel [bank_channels] {
  lappend regions "bank channel $index" $channel
  incr index
}
lappend regions north-west [list -1e9 $band_uy $coef_lx 1e9]
lappend regions north-east [list $coef_lx $band_uy 1e9 1e9]
lappend regions south-east [list $band_ux -1e9 1e9 $band_uy]

proc region_of {x y} {
  foreach {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $name }
  }
  return band
}

# Places in microns: a port's pin shape, an instance's centre
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc port_xy {name} {
  box_centre [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
}

proc inst_xy {inst} {
  box_centre [$inst getBBox]
}

proc pin_xy {pin} {
  if {[string first / [get_full_name $pin]] < 0} { return [port_xy [get_full_name $pin]] }
  inst_xy [[sta::sta_to_db_pin $pin] getInst]
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Routed length of a net in microns, or -1 where it has no wire
proc net_length {net} {
  if {![dict exists $::net_lengths $net]} {
    set wire [$net getWire]
    dict set ::net_lengths $net [expr {$wire eq "NULL" ? -1 : double([$wire getLength]) / $::dbu}]
  }
  dict get $::net_lengths $net
}
set net_lengths [dict create]

# One path: slack, start and end places, their distance, the sum of the driver-to-load
# distances of its stages (hops), the routed length of the nets it passes, whole nets
# counted, and the wire's share of its delay
proc path_figures {path} {
  set points [get_property $path points]
  set start [pin_xy [get_property [lindex $points 0] pin]]
  set end [pin_xy [get_property [lindex $points end] pin]]
  set hops 0.0
  set wire 0.0
  set wire_delay 0.0
  set previous_xy $start
  set previous_arrival [get_property [lindex $points 0] arrival]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set instance_pin [expr {[string first / [get_full_name $pin]] >= 0}]
    if {$instance_pin && [get_property $pin direction] eq "input"} {
      set xy [pin_xy $pin]
      set hops [expr {$hops + [manhattan $previous_xy $xy]}]
      set length [net_length [[sta::sta_to_db_pin $pin] getNet]]
      if {$length >= 0 && $wire >= 0} { set wire [expr {$wire + $length}] } else { set wire -1 }
      set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
      set previous_xy $xy
    }
    set previous_arrival $arrival
  }
  list [get_property $path slack] {*}$start {*}$end [manhattan $start $end] $hops $wire $wire_delay
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

proc centre {xys} {
  if {![llength $xys]} { return {0 0} }
  list [mean [lmap xy $xys { lindex $xy 0 }]] [mean [lmap xy $xys { lindex $xy 1 }]]
}

proc bounds {xys} {
  set xs [lmap xy $xys { lindex $xy 0 }]
  set ys [lmap xy $xys { lindex $xy 1 }]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Register name without bit index and cell suffix: u_capture.wr_data[4]$_DFFE_PP_ is
# u_capture.wr_data
proc register_group {name} {
  regsub {(\[[0-9]+\])*(\$.*)?$} $name {} name
  return $name
}

# Unit of a pin: the instance under the top, top for the top's own registers, pins for ports
proc unit_of {name} {
  if {[string first / $name] < 0} { return pins }
  set parts [split [regsub {/[^/]*$} $name {}] .]
  expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}
}

set reports [expr {[info exists ::env(CAPTURE_REPORTS)] ? $::env(CAPTURE_REPORTS) : "$layout_dir/reports"}]
file mkdir $reports
set file [open $reports/capture_$view.rpt w]
puts $file "capture interface, $corner corner ($view), $side paths, [file tail $::env(REPORT_SDC)]"
set wires [expr {$spef eq "" ? "estimated from placement" : "from $spef"}]
puts $file "layout $layout_dir/final.odb, wires $wires"
puts $file "slack and delay in ps, places and lengths in um; wire is the routed length of the nets on the path"
puts $file [format "regions: band top %.2f, band east end %.2f, coefficient pairs from x %.2f" \
  $band_uy $band_ux $coef_lx]
set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
puts $file [format "block worst %.1f at %s" [get_property $worst slack] \
  [get_full_name [get_property $worst endpoint]]]

# Capture pins to their registers
set row_format "%-5s %-14s %-36s %7.1f %6.1f %6.1f %6.1f %6.1f %7.1f %7.1f %7.1f %6.1f"
puts $file "\nports"
puts $file [format "%-5s %-14s %-36s %7s %6s %6s %6s %6s %7s %7s %7s %6s" "" pin register slack \
  pin_x pin_y reg_x reg_y distance hops wire wire_ps]
set port_slacks {}
foreach port [get_ports {cap_tvalid cap_tuser cap_tdata[*]}] {
  set paths [find_timing_paths -path_delay $side -from $port -group_path_count 100 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach path $paths {
    regsub {/[^/]*$} [get_full_name [get_property $path endpoint]] {} register
    puts $file [format $row_format port [get_full_name $port] $register {*}[path_figures $path]]
  }
  lappend port_slacks [get_property [lindex $paths 0] slack]
}
puts $file [format "ports worst %.1f median %.1f over %d pins" [tcl::mathfunc::min {*}$port_slacks] \
  [median $port_slacks] [llength $port_slacks]]

# Write bus: the registers that feed the banks' write data
set data_pins [get_pins u_history.u_bank*.sram_write_data*/D]
set word_cells [get_cells -of_objects [get_fanin -to $data_pins -startpoints_only -flat]]
set word_groups [lsort -unique [lmap cell $word_cells { register_group [get_full_name $cell] }]]
set word_xy [lmap cell $word_cells { inst_xy [sta::sta_to_db_inst $cell] }]
puts $file "\nwrite bus"
lassign [bounds $word_xy] x0 y0 x1 y1
puts $file [format "word registers %s, %d, centre %.1f %.1f, x %.1f to %.1f, y %.1f to %.1f" \
  [join $word_groups ,] [llength $word_cells] {*}[centre $word_xy] $x0 $x1 $y0 $y1]

# Wires of the last stage into the write data registers, where the bus runs
set bus_nets [lsort -unique [lmap pin $data_pins { [sta::sta_to_db_pin $pin] getNet }]]
set bus_length 0.0
set bus_low 1e9
set bus_high -1e9
foreach net $bus_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set bus_length [expr {$bus_length + double([$wire getLength]) / $dbu}]
  set box [$wire getBBox]
  set bus_low [expr {min($bus_low, double([$box yMin]) / $dbu)}]
  set bus_high [expr {max($bus_high, double([$box yMax]) / $dbu)}]
}
puts $file [format "bus nets %d, routed %.0f um, wires from y %.1f to %.1f" [llength $bus_nets] $bus_length \
  $bus_low $bus_high]

# Each bank's write data and write control (address, enable) from u_capture, by bank from the west
set bank_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $history_master} {
    regexp {^(.*u_bank[0-9]+)\.} [$inst getName] -> prefix
    lappend bank_macros [list [expr {double([[$inst getBBox] xMin]) / $dbu}] $prefix]
  }
}
set capture_cells [get_cells u_capture.*]
puts $file [format "%-5s %-16s %7s %4s %7s %7s %8s %7s %7s %7s %7s %8s" "" bank macro_x bits worst median \
  distance hops wire wire_ps control control_endpoint]
foreach entry [lsort -real -index 0 $bank_macros] {
  lassign $entry macro_x prefix
  set paths [find_timing_paths -path_delay $side -from $word_cells -to [get_pins $prefix.sram_write_data*/D] \
    -group_path_count 1000 -endpoint_path_count 1]
  set figures [lmap path $paths { path_figures $path }]
  set slacks [lmap row $figures { lindex $row 0 }]
  set control_pins [get_pins -quiet [lmap name {sram_address* sram_enable* sram_write$*} {
    string cat $prefix . $name /D
  }]]
  set control [lindex [find_timing_paths -path_delay $side -from $capture_cells -to $control_pins -sort_by_slack] 0]
  puts $file [format "%-5s %-16s %7.1f %4d %7.1f %7.1f %8.1f %7.1f %7.1f %7.1f %7.1f %s" bank $prefix $macro_x \
    [llength $paths] [tcl::mathfunc::min {*}$slacks] [median $slacks] \
    [mean [lmap row $figures { lindex $row 5 }]] [mean [lmap row $figures { lindex $row 6 }]] \
    [mean [lmap row $figures { lindex $row 7 }]] [mean [lmap row $figures { lindex $row 8 }]] \
    [get_property $control slack] [get_full_name [get_property $control endpoint]]]
}

# Paths between u_capture and the other units, each way, and within u_capture, worst endpoint
# of each unit. Scan shift paths (SI, SE) are left out.
puts $file "\nunits"
puts $file [format "%-5s %-6s %-12s %6s %7s  %s" "" way unit paths worst endpoint]
set other_cells [lmap cell [all_registers -cells] {
  if {[string match u_capture.* [get_full_name $cell]]} continue
  set cell
}]
foreach {way from to end} [list within $capture_cells $capture_cells endpoint out $capture_cells $other_cells \
  endpoint in $other_cells $capture_cells startpoint] {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 100000 \
    -endpoint_path_count 1] {
    if {[regexp {/S[IE]$} [get_full_name [get_property $path endpoint]]]} continue
    set unit [unit_of [get_full_name [get_property $path $end]]]
    set slack [get_property $path slack]
    if {![dict exists $worst $unit]} { dict set worst $unit [list 0 1e9 ""] }
    lassign [dict get $worst $unit] count low endpoint
    if {$slack < $low} { set low $slack; set endpoint [get_full_name [get_property $path endpoint]] }
    dict set worst $unit [list [incr count] $low $endpoint]
  }
  foreach unit [lsort [dict keys $worst]] {
    puts $file [format "%-5s %-6s %-12s %6d %7.1f  %s" unit $way $unit {*}[dict get $worst $unit]]
  }
}

# Where the u_capture registers sit, by register group, and the registers outside u_capture
# that each group reaches, counted once for every register of the group that reaches them
puts $file "\nplacement"
set groups [dict create]
foreach cell $capture_cells {
  dict lappend groups [register_group [get_full_name $cell]] $cell
}
set all_xy [lmap cell $capture_cells { inst_xy [sta::sta_to_db_inst $cell] }]
puts $file [format "registers %d, centre %.1f %.1f, box %.1f %.1f %.1f %.1f" [llength $all_xy] \
  {*}[centre $all_xy] {*}[bounds $all_xy]]
set counts [dict create]
foreach xy $all_xy { dict incr counts [region_of {*}$xy] }
foreach {name box} [concat $regions {band {}}] {
  if {[dict exists $counts $name]} {
    puts $file [format "%-5s %-16s %5d" region $name [dict get $counts $name]]
  }
}

puts $file [format "%-5s %-28s %5s %6s %6s %-14s %6s %6s %6s  %s" "" group count x y region \
  outside out_x out_y "outside registers by unit"]
dict for {name cells} $groups {
  set xys [lmap cell $cells { inst_xy [sta::sta_to_db_inst $cell] }]
  set places [dict create]
  foreach xy $xys { dict incr places [region_of {*}$xy] }
  set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $places] 0]
  set outside {}
  set units [dict create]
  foreach cell $cells {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      set pin_name [get_full_name $pin]
      if {[string match u_capture.* $pin_name] || [regexp {/S[IE]$} $pin_name]} continue
      dict incr units [unit_of $pin_name]
      lappend outside [pin_xy $pin]
    }
  }
  puts $file [format "%-5s %-28s %5d %6.1f %6.1f %-14s %6d %6.1f %6.1f  %s" group $name [llength $cells] \
    {*}[centre $xys] $region [llength $outside] {*}[centre $outside] $units]
}
close $file
puts "wrote $reports/capture_$view.rpt"
