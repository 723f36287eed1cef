source [file dirname [info script]]/setup.tcl

read_views
read_verilog $::env(LAYOUT_NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

# Scan netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [$db findMaster $twin] }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "scan netlist cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Core outline
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {$macro_area + $cell_area / $core_util}]
  set core_height [expr {sqrt($core_area / $core_aspect)}]
  set core_width [expr {round($core_area / $core_height / $grid_x) * $grid_x}]
  set core_height [expr {round($core_height / $grid_y) * $grid_y}]
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
puts [format "core %.3f x %.3f um (%.0f um2)" $core_width $core_height [expr {$core_width * $core_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# Macros by master, in name order
set banks {}
set coefs {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $history_master { lappend banks $inst } \
    $coef_master { lappend coefs $inst }
}
proc by_name {insts} {
  set named [lmap inst $insts { list [$inst getName] $inst }]
  lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }
}
set banks [by_name $banks]
set coefs [by_name $coefs]
if {[llength $banks] != 8 || [llength $coefs] != 4} {
  error "expected 8 $history_master and 4 $coef_master, found [llength $banks] and [llength $coefs]"
}

# Room a pair channel needs: the cells on nets of the macros' signal pins, seen through
# inverters and buffers (the netlist drives macro inputs from QN through an inverter), the
# clock and other wide nets left out, and the hold buffers on each macro input.
proc cell_area_of {inst} {
  global db
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [$db findMaster $twin] }
  master_area $master
}

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc channel_width {macros height fill min_width hold_buffers} {
  global db hold_buffer macro_halo_x grid_x
  set seen [dict create]
  set area 0.0
  set inputs 0
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 32} continue
      if {[$iterm isInputSignal]} { incr inputs }
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {[[$inst getMaster] isBlock] || [dict exists $seen $inst]} continue
          dict set seen $inst 1
          set area [expr {$area + [cell_area_of $inst]}]
          set single [signal_inputs $inst]
          if {[llength $single] == 1 && [$other isOutputSignal]} {
            set next [[lindex $single 0] getNet]
            if {$next ne "NULL" && [llength [$next getITerms]] <= 32} { lappend nets $next }
          }
        }
      }
    }
  }
  set buffer_area [master_area [$db findMaster $hold_buffer]]
  set area [expr {$area + $inputs * $hold_buffers * $buffer_area}]
  set width [expr {$area / ($height * $fill) + 2 * $macro_halo_x}]
  set width [expr {max($min_width, ceil($width / $grid_x) * $grid_x)}]
  puts [format "channel of %s: %d cells, %.1f um2 with hold room, %.3f um wide" \
    [[lindex $macros 0] getName] [dict size $seen] $area $width]
  return $width
}

set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set bank_master [$db findMaster $history_master]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set coef_macro [$db findMaster $coef_master]
set coef_width [um [$coef_macro getWidth]]
set coef_height [um [$coef_macro getHeight]]

proc channel_box {left right} {
  list [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [[$right getBBox] yMax]
}

# Bank band: four facing pairs along the south edge from the west, the left bank of each
# pair mirrored so both pin edges face the shared channel. Every bank is also flipped north to
# south, which puts its read data pins (the lower 37 um of the pin edge as drawn) at the top of
# the channel: the read return then leaves each channel into the free rows north of the band
# and runs east there, not on M6 over the banks at the foot of the die, where it met the
# other channels' returns at the mouth of channel 2. Neighbouring pairs abut, with no pins on
# the shared edge, so no sliver is left between them.
set x $core_lx
set band_channels {}
foreach {left right} $banks {
  set channel [channel_width [list $left $right] $bank_height $bank_channel_fill $bank_channel_min \
    $bank_hold_buffers]
  lappend band_channels $channel
  place_macro -macro_name [$left getName] -location [list $x $core_ly] -orientation R180
  set x [snap_up [expr {$x + $bank_width + $channel}] $site_width]
  place_macro -macro_name [$right getName] -location [list $x $core_ly] -orientation MX
  set x [expr {$x + $bank_width}]
}
set band_ux $x
set band_uy [expr {$core_ly + $bank_height}]
set pair_channels [lmap {left right} $banks { channel_box $left $right }]

# Coefficient pairs: u_channel1 in the north-east corner, u_channel0 west of it, each
# pair facing its resampler's channel. The corner macro sits flush with the core edge, so no
# sliver of row is left beside it, and the two pairs abut.
set coef_y [expr {$core_uy - $coef_height}]
set x $core_ux
set coef_lx $core_ux
foreach channel {1 0} {
  set pair [lmap inst $coefs {
    if {![regexp "^u_channel$channel\[./\]" [$inst getName]]} continue
    set inst
  }]
  if {[llength $pair] != 2} { error "u_channel$channel owns [llength $pair] $coef_master" }
  lassign $pair left right
  set width [channel_width $pair $coef_height $coef_channel_fill $coef_channel_min $coef_hold_buffers]
  set x [expr {$x - $coef_width}]
  place_macro -macro_name [$right getName] -location [list $x $coef_y] -orientation R0
  set x [snap_down [expr {$x - $width - $coef_width}] $site_width]
  place_macro -macro_name [$left getName] -location [list $x $coef_y] -orientation MY
  set coef_lx $x
  lappend pair_channels [channel_box $left $right]
}

set strip [expr {$coef_y - $band_uy}]
if {$band_ux > $core_ux || $coef_lx < $core_lx || $strip < 10.0} {
  error [format "macros do not fit: band to x %.1f, coefficient pairs from x %.1f, strip %.1f um" \
    $band_ux $coef_lx $strip]
}
puts [format "band %.2f um wide, channels %s; coefficient pairs from x %.2f; strip %.2f um" \
  [expr {$band_ux - $core_lx}] $band_channels $coef_lx $strip]

foreach inst [concat $banks $coefs] { $inst setPlacementStatus FIRM }

# Room for hold buffers
# The placer fills the pair channels to its target density like any other area, and hold
# repair later puts most of its buffers there, next to the macro inputs. A blockage down the
# middle of each channel keeps hold_room of it free until then, and the hold step removes it.
foreach box $pair_channels {
  lassign $box x0 y0 x1 y1
  set width [expr {round($hold_room * ($x1 - $x0 - 2 * $macro_halo_x * $dbu))}]
  set middle [expr {($x0 + $x1) / 2}]
  odb::dbBlockage_create $block [expr {$middle - $width / 2}] $y0 [expr {$middle + $width / 2}] $y1
}

# Pins
# Every signal pin keeps the layer and shape that release 1.0 gave it, because the chip was
# built around those abstracts. The pin placer follows the netlist's connections and moved most
# pins whenever register names changed, so the pins come from a table made from that layout.
# They are FIRM (FIXED in the DEF), so that no later stage can move one.
set tech [$db getTech]
set table [open $pin_table]
set kept 0
while {[gets $table line] >= 0} {
  if {[regexp {^# die (\S+) (\S+) (\S+) (\S+)$} $line -> x0 y0 x1 y1]} {
    set die [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    set area [$block getDieArea]
    set actual [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    if {$die ne $actual} { error "die $actual is not the die $die of $pin_table" }
  }
  if {[string match "#*" $line] || [string match "pin,*" $line]} continue
  lassign [split $line ,] name direction edge layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "pin $name of $pin_table is not in the netlist" }
  if {[string tolower [$bterm getIoType]] ne $direction} { error "pin $name is [$bterm getIoType], not $direction" }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
  $bpin setPlacementStatus FIRM
  incr kept
}
close $table
if {![info exists die]} { error "no die line in $pin_table" }
set signal_pins [llength [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bterm
}]]
if {$kept != $signal_pins} { error "$kept pins in $pin_table, $signal_pins in the netlist" }
puts "pins: $kept placed from $pin_table"

save_stage floorplan
