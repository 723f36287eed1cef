# Floorplan and scan check of a placed DEF

# Targets, kept apart from the flow's settings, which are held to them too

source [file dirname [info script]]/../flow/setup.tcl

# The final revision (CHECK_REVISION=final) carries the correction logic in the same outline.
# The fast grade (fast) is the base's function with more pipeline registers, a grade of its own
# that no later drop grows. The fast grade of the final revision (final_fast) carries both.
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]
set revisions {base final fast final_fast}
if {$revision ni $revisions} {
  error "CHECK_REVISION $revision, not one of $revisions"
}
set final_logic [expr {$revision in {final final_fast}}]
set fast_grade [expr {$revision in {fast final_fast}}]
set target_util [expr {$revision eq "final_fast" ? 0.57 : $final_logic ? 0.55 : $fast_grade ? 0.53 : 0.51}]
set target_aspect 1.4
set util_tolerance 0.02
set aspect_tolerance 0.1
set final_growth 0.08
set final_region_limit 0.65
set tap_reach 30.0
set slvt_limit 0.25
set pin_layers {M4 M5 M6 M7}
set top_signal_layer M7
set chains 16
set ring_chain 15

# Spare cells: clusters, contents a cluster, ties, and the reach from each listed register group
set spare_clusters 21
set spare_plan {
  SDFHx1_ASAP7_75t_R 4
  INVx2_ASAP7_75t_R 6
  BUFx4_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 4
  NOR2x1_ASAP7_75t_R 4
  NAND3x1_ASAP7_75t_R 4
  NOR3x1_ASAP7_75t_R 4
  AND2x2_ASAP7_75t_R 4
  OR2x2_ASAP7_75t_R 3
  AO21x1_ASAP7_75t_R 3
  OA21x2_ASAP7_75t_R 2
  AOI22x1_ASAP7_75t_R 2
  OAI22x1_ASAP7_75t_R 2
  AO22x1_ASAP7_75t_R 3
  XOR2x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
  TIELOx1_ASAP7_75t_R 10
}
set spare_tie_fanout 12
set spare_reach 40.0
set spare_spread 15.0
set spare_groups {
  "register crossing" {^u_ring\.u_bridge\.(?!u_regs\.)}
  "register file"    {^u_ring\.u_bridge\.u_regs\.}
  "ring node"        {^u_ring\.(?!u_bridge\.)}
  "channel 0 header" {^u_channel0\.(state|status|header_beat|event_)}
  "channel 1 header" {^u_channel1\.(state|status|header_beat|event_)}
  "trigger queue"    {^u_trigger\.}
  "capture"          {^u_capture\.}
  "output FIFO 0"    {^u_channel0\.u_stream_out\.}
  "output FIFO 1"    {^u_channel1\.u_stream_out\.}
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} { puts "ok   $message" }

# Misses listed in signoff/pending
# A target that this configuration misses is reported as MISS, and does not fail the check,
# only where signoff/pending lists it under the key given here; any other miss fails.
set listed_keys {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)} $line -> key]} { lappend listed_keys $key }
  }
  close $file
}
set misses {}
proc fail_unless_listed {key message} {
  if {$key in $::listed_keys} {
    lappend ::misses $key
    puts "MISS $message (signoff/pending, $key)"
  } else {
    fail $message
  }
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc um2 {value} { expr {double($value) / $::dbu / $::dbu} }
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}
}
proc box {object} {
  set b [$object getBBox]
  list [$b xMin] [$b yMin] [$b xMax] [$b yMax]
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
lassign $core_box core_lx core_ly core_ux core_uy

# Flow settings against the targets
if {[llength $core_size] == 0 && abs($core_util - $target_util) > 1e-6} {
  fail "setting core_util $core_util, target $target_util"
}
if {abs($core_aspect - $target_aspect) > 1e-6} { fail "setting core_aspect $core_aspect, target $target_aspect" }
foreach layer [concat $pin_layers_hor $pin_layers_ver] {
  if {$layer ni $pin_layers} { fail "pin layer $layer outside $pin_layers" }
}
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[[$tech findLayer $high] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
    fail "routing layers $range reach above $top_signal_layer"
  }
}
if {$supply_pin_layers ne {M8 M9}} { fail "supply pins on $supply_pin_layers, not the M8/M9 mesh" }

# Cells
set banks {}
set coefs {}
set cells {}
set taps {}
set cell_area 0.0
set unplaced 0
set unpowered {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$inst isPlaced]} { incr unplaced }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$name eq $history_master} { lappend banks $inst; continue }
  if {$name eq $coef_master} { lappend coefs $inst; continue }
  if {[$master getType] eq "CORE_WELLTAP"} { lappend taps $inst; continue }
  if {[string match {FILLER*} $name] || [string match {DECAP*} $name]} continue
  lappend cells $inst
  set cell_area [expr {$cell_area + [um2 [$master getArea]]}]
}
if {$unplaced} { fail "$unplaced instances unplaced" } else { pass "every instance placed" }
if {[llength $unpowered]} {
  fail "[llength $unpowered] supply pins unconnected, such as [lrange $unpowered 0 4]"
} else {
  pass "every supply pin connected"
}
if {[llength $banks] != 8 || [llength $coefs] != 4} {
  fail "found [llength $banks] $history_master and [llength $coefs] $coef_master"
}

# Outline and utilization
# Utilization counts the scan netlist as it enters placement (CHECK_SCAN_DEF), before the
# placer and repair add buffers, over the core left by the macros.
set macro_area 0.0
foreach macro [concat $banks $coefs] { set macro_area [expr {$macro_area + [um2 [[$macro getMaster] getArea]]}] }
set core_width [um [expr {$core_ux - $core_lx}]]
set core_height [um [expr {$core_uy - $core_ly}]]
set aspect [expr {$core_width / $core_height}]
set free [expr {$core_width * $core_height - $macro_area}]
set message [format "core %.2f x %.2f um, aspect %.2f, placed cells %.1f um2 (%.1f%%)" \
  $core_width $core_height $aspect $cell_area [expr {100 * $cell_area / $free}]]
if {abs($aspect - $target_aspect) > $aspect_tolerance} { fail "$message: aspect off $target_aspect" } else { pass $message }

if {[info exists ::env(CHECK_SCAN_DEF)]} {
  set db [ord::get_db]
  set scan_area 0.0
  set in_components 0
  set file [open $::env(CHECK_SCAN_DEF)]
  while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} continue
    set master [$db findMaster $name]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set scan_area [expr {$scan_area + [um2 [$master getArea]]}]
  }
  close $file
  set util [expr {$scan_area / $free}]
  set message [format "scan netlist %.1f um2, utilization %.1f%%" $scan_area [expr {100 * $util}]]
  if {abs($util - $target_util) > $util_tolerance} {
    fail "$message, target [expr {100 * $target_util}]%"
  } else {
    pass $message
  }
  set spare_area 0.0
  foreach inst $cells {
    if {[regexp {^spare\d+_} [$inst getName]]} { set spare_area [expr {$spare_area + [um2 [[$inst getMaster] getArea]]}] }
  }
  set util [expr {($scan_area + $spare_area) / $free}]
  set message [format "scan netlist with %.1f um2 of spares, utilization %.2f%%" $spare_area [expr {100 * $util}]]
  if {abs($util - $target_util) > $util_tolerance} {
    fail_unless_listed ${revision}_utilization_spares "$message, target [expr {100 * $target_util}]%"
  } else {
    pass $message
  }
}

# Spare clusters
proc centre {inst} {
  lassign [box $inst] x0 y0 x1 y1
  list [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]
}
set clusters [dict create]
foreach inst $cells {
  if {[regexp {^spare(\d+)_} [$inst getName] -> number]} { dict lappend clusters $number $inst }
}
if {[dict size $clusters] != $spare_clusters} {
  fail "[dict size $clusters] spare clusters, plan $spare_clusters"
} else {
  pass "$spare_clusters spare clusters"
}
# A spare is in use once an input leaves its cluster's ties or a gate output drives a net.
proc spare_in_use {inst cluster} {
  set master [[$inst getMaster] getName]
  if {[string match TIELO* $master]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] in {CLK SE SI} || $net eq "NULL"} continue
      set tie ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set tie [[$other getInst] getName] }
      }
      if {![regexp "^spare${cluster}_tie_" $tie]} { return 1 }
    } elseif {![string match SDFH* $master] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 1
    }
  }
  return 0
}
set in_use [dict create]
set wrong_contents {}
set scattered {}
set untied 0
set overloaded 0
set driven_outputs 0
set centres {}
dict for {cluster insts} $clusters {
  set counts [dict create]
  set x 0.0
  set y 0.0
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
    lassign [centre $inst] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set middle [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
  lappend centres $middle
  foreach {master count} $spare_plan {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $count} { lappend wrong_contents "spare$cluster $master $found" }
  }
  if {[dict size $counts] != [dict size $spare_plan]} { lappend wrong_contents "spare$cluster holds other cells" }
  foreach inst $insts {
    lassign [centre $inst] ix iy
    if {abs($ix - [lindex $middle 0]) + abs($iy - [lindex $middle 1]) > $spare_spread} { lappend scattered [$inst getName] }
    set master [[$inst getMaster] getName]
    if {[spare_in_use $inst $cluster]} {
      dict incr in_use $master
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$pin in {CLK SE SI}} {
          if {$net eq "NULL"} { incr untied }
          continue
        }
        # Every other input on a tie of its own cluster
        set tie ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set tie [[$other getInst] getName] }
          }
        }
        if {![regexp "^spare${cluster}_tie_" $tie]} { incr untied }
      } elseif {[string match TIELO* $master]} {
        if {$net eq "NULL" || [llength [$net getITerms]] - 1 > $spare_tie_fanout} { incr overloaded }
      } elseif {![string match SDFH* $master] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        incr driven_outputs
      }
    }
  }
}
if {[llength $wrong_contents]} {
  fail "[llength $wrong_contents] spare counts off the plan, such as [lrange $wrong_contents 0 4]"
} elseif {[dict size $clusters]} {
  pass "every spare cluster holds the planned cells"
}
if {[llength $scattered]} {
  fail "[llength $scattered] spares more than $spare_spread um from their cluster's centre, such as [lrange $scattered 0 4]"
} elseif {[dict size $clusters]} {
  pass "every spare within $spare_spread um of its cluster's centre"
}
set used [tcl::mathop::+ 0 {*}[dict values $in_use]]
if {$used} {
  fail "$used spares in use before any metal fix"
}
if {$untied} { fail "$untied free spare inputs not tied low in their cluster, or spare flop pins open" } elseif {[dict size $clusters]} {
  pass "every free spare input tied low in its own cluster"
}
if {$overloaded} { fail "$overloaded spare tie cells open or above $spare_tie_fanout loads" } elseif {[dict size $clusters]} {
  pass "every spare tie holds at most $spare_tie_fanout inputs"
}
if {$driven_outputs} { fail "$driven_outputs spare gate outputs drive a net" } elseif {[dict size $clusters]} {
  pass "every free spare gate output open"
}
set group_points [dict create]
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach {group pattern} $spare_groups {
    if {[regexp $pattern [$inst getName]]} {
      dict lappend group_points $group [centre $inst]
      break
    }
  }
}
foreach {group pattern} $spare_groups {
  if {![dict exists $group_points $group]} { fail "spare group '$group' has no registers"; continue }
  set reach 0.0
  foreach point [dict get $group_points $group] {
    set nearest Inf
    foreach middle $centres {
      set nearest [expr {min($nearest, abs([lindex $point 0] - [lindex $middle 0]) + abs([lindex $point 1] - [lindex $middle 1]))}]
    }
    set reach [expr {max($reach, $nearest)}]
  }
  set message [format "spare reach from %s %.1f um" $group $reach]
  if {$reach > $spare_reach} {
    fail_unless_listed ${revision}_spare_reach_[string map {" " _} $group] "$message, plan $spare_reach um"
  } else {
    pass $message
  }
}

# Threshold voltages: SLVT cells, by count, of every standard cell but fillers and taps
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
}
set share [expr {[llength $cells] ? double($slvt) / [llength $cells] : 1.0}]
set message [format "SLVT %d of %d cells (%.1f%%)" $slvt [llength $cells] [expr {100 * $share}]]
if {$share > $slvt_limit} { fail "$message, limit [expr {100 * $slvt_limit}]%" } else { pass $message }

# Macros: inside the core, on the grid, fixed, apart
set grid [$tech getManufacturingGrid]
foreach macro [concat $banks $coefs] {
  set b [box $macro]
  lassign $b x0 y0 x1 y1
  set name [$macro getName]
  if {$x0 < $core_lx || $y0 < $core_ly || $x1 > $core_ux || $y1 > $core_uy} { fail "$name leaves the core" }
  if {$x0 % $grid || $y0 % $grid} { fail "$name off the manufacturing grid" }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$macro getPlacementStatus], not fixed" }
  foreach other [concat $banks $coefs] {
    if {$other ne $macro && [overlap $b [box $other]] > 0} { fail "$name overlaps [$other getName]" }
  }
}

# Bank band: four facing pairs from the west along the south edge
proc by_x {insts} {
  lmap pair [lsort -integer -index 0 [lmap inst $insts { list [[$inst getBBox] xMin] $inst }]] { lindex $pair 1 }
}
set banks [by_x $banks]
set coefs [by_x $coefs]
set channels {}
set index 0
set m4_pitch [[$tech findLayer M4] getPitch]
foreach {left right} $banks {
  lassign [box $left] l0 ly0 l1 ly1
  lassign [box $right] r0 ry0 r1 ry1
  # Facing pins, read data pins at the north end (the banks are flipped north to south)
  if {[$left getOrient] ne "R180" || [$right getOrient] ne "MX"} {
    fail "bank pair $index faces away or reads south ([$left getOrient], [$right getOrient])"
  }
  # Flipped banks are raised by up to one M4 pitch to put their pins on the tracks.
  if {max($ly0, $ry0) - $core_ly > $m4_pitch || min($ly0, $ry0) < $core_ly} { fail "bank pair $index off the south edge" }
  set width [um [expr {$r0 - $l1}]]
  if {$width < 5.0 || $width > 12.0} { fail [format "bank pair %d channel %.2f um" $index $width] }
  lappend channels [list "bank channel $index" [list $l1 $core_ly $r0 $ly1]]
  incr index
}
lassign [box [lindex $banks 0]] band_lx band_ly - band_uy
lassign [box [lindex $banks end]] - - band_ux -
if {$band_lx != $core_lx} { fail "band does not start at the west edge" }
pass [format "band %.2f x %.2f um, channels %s" [um [expr {$band_ux - $band_lx}]] [um [expr {$band_uy - $band_ly}]] \
  [lmap c $channels { format %.2f [um [expr {[lindex $c 1 2] - [lindex $c 1 0]}]] }]]

# Coefficient pairs along the north edge, u_channel1 in the corner
set index 0
foreach {left right} $coefs {
  lassign [box $left] l0 ly0 l1 ly1
  lassign [box $right] r0 ry0 r1 ry1
  set owners [lsort -unique [lmap m [list $left $right] { regexp -inline {^u_channel[01]} [$m getName] }]]
  if {[llength $owners] != 1 || $owners ne "u_channel$index"} { fail "coefficient pair $index belongs to $owners" }
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
    fail "coefficient pair $index faces away ([$left getOrient], [$right getOrient])"
  }
  if {$ly1 != $core_uy || $ry1 != $core_uy} { fail "coefficient pair $index off the north edge" }
  lappend channels [list "coefficient channel $index" [list $l1 $ly0 $r0 $ly1]]
  incr index
}
lassign [box [lindex $coefs end]] - coef_ly coef_ux -
lassign [box [lindex $coefs 0]] coef_lx - - -
if {$coef_ux != $core_ux} { fail "coefficient pairs do not reach the east edge" }
if {$coef_ly <= $band_uy} { fail "coefficient pairs sit on the band" }

# Keep-outs: no cell on a macro or inside its halo
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders 0
foreach macro [concat $banks $coefs] {
  lassign [box $macro] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo_x + 1}] [expr {$y0 - $halo_y + 1}] [expr {$x1 + $halo_x - 1}] [expr {$y1 + $halo_y - 1}]]
  foreach inst [concat $cells $taps] {
    if {[overlap $keepout [box $inst]] > 0} { incr intruders }
  }
}
if {$intruders} { fail "$intruders cells inside macro keep-outs" } else { pass "macro keep-outs clear" }

# Region density: cell area over row area, within each region
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
# Every region must stay below final_region_limit at the final drop. That drop adds about
# final_growth of the logic at the channel outputs and the registers, outside the band and the
# pair channels, so the strips' budget now is lower by that logic spread over their rows.
set regions $channels
lappend regions [list "north strip" [list $core_lx $band_uy $core_ux $core_uy]]
lappend regions [list "east strip" [list $band_ux $core_ly $core_ux $band_uy]]
lappend regions [list "north-west" [list $core_lx $band_uy $coef_lx $core_uy]]
set rows [lmap row [$block getRows] { box $row }]
set measured {}
foreach region $regions {
  lassign $region name area
  set row_area 0.0
  foreach row $rows { set row_area [expr {$row_area + [overlap $area $row]}] }
  set used 0.0
  foreach inst [concat $cells $taps] { set used [expr {$used + [overlap $area [box $inst]]}] }
  lappend measured [list $name [um2 $used] [um2 $row_area]]
}
set strip_rows [expr {[lindex $measured end-2 2] + [lindex $measured end-1 2]}]
set strip_budget [expr {$final_logic || $fast_grade ? $final_region_limit
                        : $final_region_limit - $final_growth * $cell_area / $strip_rows}]
puts [format "%-24s %10s %10s %8s %8s" region "cells um2" "rows um2" density budget]
foreach entry $measured {
  lassign $entry name used row_area
  set density [expr {$row_area > 0 ? $used / $row_area : 0.0}]
  set budget [expr {[string match *channel* $name] ? $final_region_limit : $strip_budget}]
  puts [format "  %-22s %10.1f %10.1f %7.1f%% %7.1f%%" $name $used $row_area [expr {100 * $density}] [expr {100 * $budget}]]
  if {$density > $budget && !$routed} {
    fail [format "%s at %.1f%%, budget %.1f%%" $name [expr {100 * $density}] [expr {100 * $budget}]]
  }
}
if {$routed} {
  puts "note region densities of a routed layout include the clock tree and routing repair, so they are"
  puts "note reported only: the budgets hold at placement with hold repair (hold trial)"
}

# Taps: every cell within reach of a tap in its own row or the row sharing its well
set reach [expr {round($tap_reach * $dbu)}]
set tap_rows [dict create]
foreach tap $taps {
  lassign [box $tap] x0 y0 x1 y1
  dict lappend tap_rows $y0 [expr {($x0 + $x1) / 2}]
}
dict for {y xs} $tap_rows { dict set tap_rows $y [lsort -integer $xs] }
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set far 0
foreach inst $cells {
  lassign [box $inst] x0 y0 x1 y1
  set center [expr {($x0 + $x1) / 2}]
  set nearest {}
  foreach y [list $y0 [expr {$y0 - $row_height}] [expr {$y0 + $row_height}]] {
    if {![dict exists $tap_rows $y]} continue
    foreach x [dict get $tap_rows $y] { lappend nearest [expr {abs($x - $center)}] }
  }
  if {![llength $nearest] || [tcl::mathfunc::min {*}$nearest] > $reach} { incr far }
}
if {$far} { fail "$far cells beyond $tap_reach um of a tap" } else { pass "every cell within $tap_reach um of a tap" }

# Pins: edge and layer by interface
set edge_of [dict create]
dict for {edge patterns} $pin_edges {
  foreach pattern $patterns { dict set edge_of $pattern $edge }
}
set misplaced {}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge ""
  dict for {pattern side} $edge_of {
    if {[string match $pattern $name]} { set edge $side; break }
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set side [expr {[$shape xMin] == [$die xMin] ? "west" : [$shape xMax] == [$die xMax] ? "east" :
                      [$shape yMax] == [$die yMax] ? "north" : [$shape yMin] == [$die yMin] ? "south" : "inside"}]
      if {$side ne $edge || $layer ni $pin_layers} { lappend misplaced "$name ($side, $layer)" }
    }
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins off their edge or layer, such as [lrange $misplaced 0 4]"
} else {
  pass "every pin on its edge, on [join $pin_layers {, }]"
}

# Supply pins on the mesh
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] { foreach shape [$pin getBoxes] { lappend layers [[$shape getTechLayer] getName] } }
  }
  set layers [lsort -unique $layers]
  if {$layers ne {M8 M9}} { fail "$net pins on {$layers}, not M8 and M9" } else { pass "$net pins on M8 and M9" }
}

# Signal wires no higher than the top signal layer, read from the DEF's regular nets
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high [dict create]
set wires 0
set in_nets 0
set file [open $::env(CHECK_DEF)]
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1; continue }
  if {[regexp {^END NETS} $line]} break
  if {!$in_nets} continue
  if {[regexp {^\s*-\s+(\S+)} $line -> net]} continue
  if {![regexp {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line -> layer_name]} continue
  incr wires
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { fail "unknown layer $layer_name in the wire of $net"; continue }
  if {[$layer getRoutingLevel] > $top_level} { dict set high $net $layer_name }
}
close $file
if {[dict size $high]} {
  fail "[dict size $high] nets routed above $top_signal_layer, such as [lrange [dict keys $high] 0 4]"
} else {
  pass "no signal wire above $top_signal_layer ($wires wire segments read)"
}

# Scan flops and chains
proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    set net [$iterm getNet]
  }
  [lindex [$net getBTerms] 0] getName
}
set plain 0
set flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { incr plain }
  if {[string match SDFH* $master]} { lappend flops $inst }
}
if {$plain} { fail "$plain flops left without scan" } else { pass "[llength $flops] scan flops, none plain" }
set open_si 0
foreach flop $flops {
  if {[[$flop findITerm SI] getNet] eq "NULL"} { incr open_si }
}
if {$open_si == [llength $flops]} {
  puts "note scan chains not stitched yet"
} elseif {$open_si} {
  fail "$open_si scan flops with SI open"
} else {
  # Walk each chain back from its scan output, noting the clock port of every flop
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set expected [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set foreign 0
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq ""} break
      if {[string match SDFH* [[$driver getMaster] getName]]} {
        incr length
        if {[clock_port [[$driver findITerm CLK] getNet]] ne $expected} { incr foreign }
        set net [[$driver findITerm SI] getNet]
      } else {
        set net [[$driver findITerm A] getNet]
      }
      if {$net eq "NULL" || [llength [$net getBTerms]]} break
    }
    set head [expr {$net eq "NULL" ? "nothing" : [[lindex [$net getBTerms] 0] getName]}]
    if {$head ne "scan_in\[$chain\]"} { fail "chain $chain starts at $head" }
    if {$foreign} { fail "chain $chain holds $foreign flops not clocked from $expected" }
    lappend lengths $length
  }
  set total [tcl::mathop::+ {*}$lengths]
  if {$total != [llength $flops]} { fail "chains hold $total of [llength $flops] scan flops" }
  pass "chains of [join $lengths { }] flops, each on one clock"
}

# Spare flops by clock: the ring node's clusters on ring_clk, the others on clk
set spare_clocks [dict create]
foreach flop $flops {
  if {[regexp {^spare\d+_} [$flop getName]]} { dict incr spare_clocks [clock_port [[$flop findITerm CLK] getNet]] }
}
if {[dict size $clusters]} {
  set ring [expr {[dict exists $spare_clocks ring_clk] ? [dict get $spare_clocks ring_clk] : 0}]
  set message "spare flops on clocks: $spare_clocks"
  if {$ring == 0 || [dict size $spare_clocks] != 2} {
    fail "$message, plan some on ring_clk for the ring node and the rest on clk"
  } else {
    pass $message
  }
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
if {[llength $misses]} {
  puts "floorplan check: no failure, [llength $misses] misses listed in signoff/pending ([join $misses {, }])"
  exit 0
}
puts "floorplan check: passed"
