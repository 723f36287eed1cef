source [file dirname [info script]]/setup.tcl

load_stage detail {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]

# Hold room goes back to the placer
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }

# A buffer on every switching port, which sign-off asks for
# A port that placement repair has already buffered keeps that buffer, and timing repair later
# removes buffers that it finds needless (trig_valid lost its own so), so every port buffer is
# kept from it.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
detailed_placement

# Clock wires
# The tree is routed on M5 and above, so its wires are estimated with M5's resistance and not
# the platform's mean clock wire, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# The tree builder puts macros on a tree of their own, balanced apart from the registers. We
# take their clock pins off now and feed them from the register tree once it is built.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  [$inst findITerm clk] disconnect
}

# Trees for clk and ring_clk
set tree_buffers [lmap size {4 8 12} { string cat BUFx${size}_ASAP7_75t_L }]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -max_skew 30

# Delay ahead of the clk tree
# On extracted wires the tree's mean arrival at SS came to 248 ps, under the 270 ps that the
# neighbours on clk are balanced to. Two RVT buffers between the port and the root add about
# 50 ps to every sink alike. An RVT tree instead reached about 380 ps and eight levels.
set delay_buffer BUFx2_ASAP7_75t_R
set port_net [[$block findBTerm clk] getNet]
set roots [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set feed $port_net
foreach stage {1 2} {
  set buffer [odb::dbInst_create $block [$db findMaster $delay_buffer] clk_delay_$stage]
  set net [odb::dbNet_create $block clk_delay_net_$stage]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[[lindex $roots 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set feed $net
}
foreach iterm $roots {
  $iterm disconnect
  $iterm connect $feed
}

# Free-running leaves: nets driven by a buffer whose loads are register clock pins alone, and
# reached from a clock port through buffers only
proc ungated_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} { return "" }
    set input [lindex [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
    set net [$input getNet]
    if {$net eq "NULL"} { return "" }
  }
  [lindex [$net getBTerms] 0] getName
}

proc leaf_nets {port} {
  global block
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set loads 0
    set plain 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr loads
      } else {
        set plain 0
      }
    }
    if {$driver eq "" || !$plain || $loads == 0} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    if {[ungated_source $net] ne $port} continue
    lappend leaves [list $net $driver $loads]
  }
  return $leaves
}

# Macro clock pins on leaves of their own
# A macro clock pin loads as much as 40 register pins. Each macro gets a strong buffer at its
# pin, fed from the net that feeds the nearest free-running leaf buffer, so it is clocked a
# little before the registers beside it. Its inputs then need fewer hold buffers for the 50 ps
# hold time, and its outputs still have 218 ps of clock-to-output for theirs.
set macro_buffer BUFx12f_ASAP7_75t_L
set leaves [leaf_nets clk]
puts "clk leaves without a gate: [llength $leaves]"
set dbu [$block getDbUnitsPerMicron]
foreach inst $macros {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net driver loads
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  set parent [[$best findITerm A] getNet]
  set name [string map {. _ / _} [$inst getName]]_clk
  set buffer [odb::dbInst_create $block [$db findMaster $macro_buffer] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  puts [format "%s clk from %s, which feeds %s at %.1f um" [$inst getName] [$parent getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

# Constraints again on the built tree, so the port budgets count from the mean arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -digits 1
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1
}

# Setup, then hold at both corners
# The macros' 50 ps hold times are met by buffers at their inputs, so a few picoseconds of hold
# margin cover the difference between placement estimates and extraction.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage clock
