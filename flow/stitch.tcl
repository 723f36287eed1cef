# Scan chains by location, after the first global placement

set db [ord::get_db]
set block [ord::get_db_block]
set clk_chains 15

# Clock port behind a net, through buffers, inverters and clock gates
set roots [dict create]
proc clock_root {net} {
  global roots
  set key [$net getName]
  if {[dict exists $roots $key]} { return [dict get $roots $key] }
  set root ""
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set root [[lindex $bterms 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} { set inputs [list [$inst findITerm CLK]] }
      if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
        set root [clock_root [[lindex $inputs 0] getNet]]
      }
    }
  }
  dict set roots $key $root
  return $root
}

# Flops by clock, and first stages that must not end a chain
set by_clock [dict create clk {} ring_clk {}]
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $by_clock $root]} { error "[$inst getName] is clocked from '$root'" }
  dict lappend by_clock $root $inst
  dict set domain $inst $root
}
set first_stage [dict create]
dict for {inst clock} $domain {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} continue
  if {[llength [$data getBTerms]]} { dict set first_stage $inst 1 }
  foreach iterm [$data getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $domain $driver] && [dict get $domain $driver] ne $clock} {
      dict set first_stage $inst 1
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}

# Chains 0 to 14 take the clk flops in vertical stripes from west to east, chain 15 the
# ring_clk flops. A chain runs down the western half of its stripe and back up the eastern
# half, so both of its ends lie on the north side, where the scan pins are.
proc stripe_order {insts} {
  set points [lsort -integer -index 0 [lmap inst $insts { center $inst }]]
  set half [expr {[llength $points] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $points 0 $half-1]]
  set up [lsort -integer -index 1 [lrange $points $half end]]
  lmap point [concat $down $up] { lindex $point 2 }
}

set chains {}
set flops [lsort -integer -index 0 [lmap inst [dict get $by_clock clk] { center $inst }]]
set count [llength $flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [stripe_order [lmap point [lrange $flops $first $last] { lindex $point 2 }]]
}
lappend chains [stripe_order [dict get $by_clock ring_clk]]

# The fast grade ends each chain at its flop nearest the scan_out pin, since the port's share
# of the shorter period leaves no room for a wire across the die. That flop moves to the end,
# and the first-stage rule below still applies to it.
if {[info exists ::env(LAYOUT_GRADE)] && $::env(LAYOUT_GRADE) eq "fast"} {
  set index 0
  set chains [lmap chain $chains {
    set pin [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr index
    set nearest -1
    set best ""
    for {set position 0} {$position < [llength $chain]} {incr position} {
      set flop [lindex $chain $position]
      if {[dict exists $first_stage $flop]} continue
      lassign [center $flop] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $position
      }
    }
    if {$nearest < 0} { error "chain [expr {$index - 1}] holds first stages only" }
    concat [lreplace $chain $nearest $nearest] [list [lindex $chain $nearest]]
  }]
}

# A first stage at the end of a chain would drive scan_out straight from a crossing, so the
# nearest other flop is moved behind it.
set ordered {}
foreach chain $chains {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stage [lindex $chain $index]]} break
  }
  if {$index < 0} { error "a chain holds first stages only" }
  set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
  lappend ordered $chain
}

# Wiring
set loose {}
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach chain $ordered {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${index}_[$flop getId]"]
      $output connect $net
    }
  }
  # The tied-off scan output gets a buffer from the chain's last flop
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} {
      foreach term [$tie getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend loose [$term getNet] }
      }
      odb::dbInst_destroy $tie
    }
  }
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer$index"]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $port_net
  lassign [center [lindex $chain end]] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts [format "chain %2d: %5d flops" $index [llength $chain]]
  incr index
}

# Tie cells that only fed the scan outputs
foreach net [lsort -unique $loose] {
  set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  if {[llength $loads] || [llength [$net getBTerms]]} continue
  foreach term [$net getITerms] { odb::dbInst_destroy [$term getInst] }
  odb::dbNet_destroy $net
}
global_connect
