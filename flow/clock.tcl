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

# Macro clock gates off the tree
# Each macro's clock pin is driven by its own clock gate, and the tree builder puts such
# gates on a tree of their own, balanced apart from the registers. We take the gates' clock
# pins off now and feed them from the register tree once it is built.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "macro [$inst getName] has no clock gate at its clock pin"
  }
  lappend macro_gates [list $inst $gate]
  [$gate findITerm CLK] disconnect
}

# Trees for clk and ring_clk
set tree_buffers [lmap size {4 8 12} { string cat BUFx${size}_ASAP7_75t_L }]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -max_skew 30

# Delay ahead of the clk tree
# On extracted wires the tree's mean arrival at SS came to 248 ps in release 1.0, under the
# 270 ps that the neighbours on clk are balanced to, and two RVT buffers between the port and
# the root added about 50 ps to every sink alike. With the spare flip-flops of release 1.3 the
# tree itself is about 280 ps, and the second buffer took the latest sink to 350 ps, so one
# buffer remains. An RVT tree instead reached about 380 ps and eight levels.
set delay_buffer BUFx2_ASAP7_75t_R
set port_net [[$block findBTerm clk] getNet]
set roots [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set feed $port_net
foreach stage {1} {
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

# Macro clock gates on leaves of their own
# A macro clock pin loads as much as 40 register pins. Each macro's gate is placed at the pin
# and fed from the net that feeds the nearest free-running leaf buffer, so the macro is
# clocked a little before the registers beside it. Its inputs then need fewer hold buffers
# for the 50 ps hold time, and its outputs still have 218 ps of clock-to-output for theirs.
# The gate is resized to the strongest SLVT gate, which drives the pin in about 31 ps at SS.
# An LVT ICGx5 took about 60 ps, a leaf buffer's delay, and put the banks' clock pins 1.5 ps
# over the insertion limit.
set macro_gate_master ICGx8DC_ASAP7_75t_SL
set leaves [leaf_nets clk]
puts "clk leaves without a gate: [llength $leaves]"
set dbu [$block getDbUnitsPerMicron]
set fed_nets {}
foreach pair $macro_gates {
  lassign $pair inst gate
  set box [[$inst findITerm clk] getBBox]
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
  $gate swapMaster [$db findMaster $macro_gate_master]
  [$gate findITerm CLK] connect $parent
  $gate setLocation $px $py
  $gate setPlacementStatus PLACED
  puts [format "%s clk gated by %s, fed from %s, which feeds %s at %.1f um" [$inst getName] \
    [$gate getName] [$parent getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  dict lappend fed_nets [$parent getName] $gate
}

# Feeding buffers one size up for each gate
# Each gate adds 6 fF and its wire to a tree net that was sized without it. On a BUFx4 net
# two gates raised the slew to 96 ps and made the leaves beside the banks 13 ps late.
set next_size {BUFx4 BUFx8 BUFx8 BUFx12 BUFx12 BUFx16f}
dict for {name gates} $fed_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUFx\w+?)_(ASAP7_75t_\w+)$} $master -> size flavor]} continue
    foreach gate $gates {
      if {[dict exists $next_size $size]} { set size [dict get $next_size $size] }
    }
    $driver swapMaster [$db findMaster ${size}_$flavor]
    puts "$name with [llength $gates] macro gates: [$driver getName] $master to [[$driver getMaster] getName]"
  }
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
