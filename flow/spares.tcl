# Spare cell clusters, placed from the register groups after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents
# Every input is tied low through a tie cell of the cluster, and every output is left open.
set spare_cells {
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
}
set spare_clusters 21
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_fanout 12
set cluster_rows 3

# Listed register groups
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

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Registers of each group
set group_points [dict create]
set listed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  foreach {group pattern} $spare_groups {
    if {![regexp $pattern $name]} continue
    set point [center $inst]
    dict lappend group_points $group $point
    lappend listed [list {*}$point $group]
    break
  }
}
foreach {group pattern} $spare_groups {
  if {![dict exists $group_points $group]} { error "spare group '$group' has no registers" }
}

# Sites
# One cluster at each group's register centroid, a second one beside the register crossing,
# which any register fix passes, then each further cluster at the listed register farthest
# from every cluster so far. A cluster placed for the ring node is clocked from ring_clk.
set sites {}
set site_groups {}
foreach {group pattern} $spare_groups {
  set x 0.0
  set y 0.0
  set points [dict get $group_points $group]
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set site [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  lappend sites $site
  lappend site_groups $group
  if {$group eq "register crossing"} {
    lappend sites [list [lindex $site 0] [expr {[lindex $site 1] + 1.5}]]
    lappend site_groups $group
  }
}
while {[llength $sites] < $spare_clusters} {
  set farthest ""
  set farthest_distance -1
  foreach point $listed {
    set nearest Inf
    foreach site $sites {
      set nearest [expr {min($nearest, [distance $point $site])}]
    }
    if {$nearest > $farthest_distance} {
      set farthest $point
      set farthest_distance $nearest
    }
  }
  lappend sites [lrange $farthest 0 1]
  lappend site_groups [lindex $farthest 2]
}

# Cluster footprint
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set cells_width 0.0
foreach {master_name count} $spare_cells {
  set cells_width [expr {$cells_width + $count * [um [[$db findMaster $master_name] getWidth]]}]
}
set inputs 0
foreach {master_name count} $spare_cells {
  set master [$db findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SE SI}} { incr inputs $count }
  }
}
set ties_per_cluster [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
set cells_width [expr {$cells_width + $ties_per_cluster * [um [$tie_master getWidth]]}]

# Footprint at a site
# A cluster takes three rows where it fits, and more, narrower rows in a macro channel. A site
# that no footprint fits moves to the nearest place that one does.
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[um [$box xMin]] - 0.5}] [expr {[um [$box yMin]] - 0.6}] \
    [expr {[um [$box xMax]] + 0.5}] [expr {[um [$box yMax]] + 0.6}]]
}
proc footprint {x y rows} {
  global cells_width row_height core
  set width [expr {ceil($cells_width / $rows) + 0.5}]
  set height [expr {$rows * $row_height}]
  set x [expr {max([um [$core xMin]] + $width / 2 + 0.5, min($x, [um [$core xMax]] - $width / 2 - 0.5))}]
  set y [expr {max([um [$core yMin]] + $height / 2 + 0.5, min($y, [um [$core yMax]] - $height / 2 - 0.5))}]
  list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]
}
proc overlaps {box} {
  lassign $box x0 y0 x1 y1
  foreach macro $::macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} { return 1 }
  }
  return 0
}
proc place_footprint {site} {
  lassign $site x y
  set offsets {}
  for {set dx -40.0} {$dx <= 40.0} {set dx [expr {$dx + 0.5}]} {
    for {set dy -40.0} {$dy <= 40.0} {set dy [expr {$dy + 0.5}]} {
      lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
  foreach offset [lsort -real -index 0 $offsets] {
    lassign $offset -> dx dy
    foreach rows {3 6 12} {
      set box [footprint [expr {$x + $dx}] [expr {$y + $dy}] $rows]
      if {![overlaps $box]} { return [list $box $rows] }
    }
  }
  error "no free place for a spare cluster within 40 um of $x $y"
}

# Clusters
set clock_net [[$block findBTerm clk] getNet]
set ring_clock_net [[$block findBTerm ring_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_count 0
set centres {}
set spare_area 0.0
set index 0
foreach site $sites {
  set prefix [format "spare%02d" $index]
  set cells {}
  foreach {master_name count} $spare_cells {
    set master [$db findMaster $master_name]
    set stem [string tolower [lindex [split $master_name _] 0]]
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [odb::dbInst_create $block $master ${prefix}_${stem}_$n]
    }
  }

  # Ties
  set loads {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} { lappend loads $iterm }
    }
  }
  for {set n 0} {$n * $tie_fanout < [llength $loads]} {incr n} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$n]
    set net [odb::dbNet_create $block ${prefix}_low_$n]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $loads [expr {$n * $tie_fanout}] [expr {($n + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $tie
  }

  # Flops on the tree and the chains
  set clock [expr {[lindex $site_groups $index] eq "ring node" ? $ring_clock_net : $clock_net}]
  foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect $scan_enable
  }

  # Rows of the footprint, legalized with the rest
  lassign [place_footprint $site] box rows
  lassign $box x0 y0 x1 y1
  set row_y [expr {[um [$core yMin]] + round(($y0 - [um [$core yMin]]) / $row_height) * $row_height}]
  set x $x0
  set row 0
  foreach inst $cells {
    set width [um [[$inst getMaster] getWidth]]
    if {$x + $width > $x1 && $row < $rows - 1} {
      incr row
      set x $x0
    }
    $inst setLocation [dbu $x] [dbu [expr {$row_y + $row * $row_height}]]
    $inst setPlacementStatus PLACED
    if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    set x [expr {$x + $width}]
    incr spare_count
    set spare_area [expr {$spare_area + $width * $row_height}]
  }
  set site_x [expr {($x0 + $x1) / 2}]
  set site_y [expr {($y0 + $y1) / 2}]
  lappend centres [list $site_x $site_y]
  puts [format "spare cluster %2d at %6.1f %6.1f in %d rows (site %6.1f %6.1f), %d cells" $index $site_x $site_y \
    $rows [lindex $site 0] [lindex $site 1] [llength $cells]]
  incr index
}
puts [format "spares: %d clusters, %d cells, %.1f um2, %d tied inputs a cluster" $spare_clusters $spare_count $spare_area $inputs]

# Reach of the clusters, before legalization
foreach {group pattern} $spare_groups {
  set reach 0.0
  foreach point [dict get $group_points $group] {
    set nearest Inf
    foreach centre $centres {
      set nearest [expr {min($nearest, [distance $point $centre])}]
    }
    set reach [expr {max($reach, $nearest)}]
  }
  puts [format "spare reach %-18s %5.1f um" $group $reach]
}
