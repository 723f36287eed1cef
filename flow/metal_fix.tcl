source [file dirname [info script]]/setup.tcl

# Metal fix 1 on a signed-off routed layout, from its spare cells
# No cell is added, removed, moved or resized: spares are taken off their ties and wired, and
# only the nets whose pins changed are routed again.
set ::clock_tree_built 1
read_views {slow fast}
read_db $::env(FIX_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $layout_dir/reports
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_layers

proc um {value} { expr {double($value) / $::dbu} }
proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets by the registers on them
proc register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no register $name" }
  return $inst
}
proc register_output {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} { error "$name drives no net" }
  return $net
}
proc flop {name} { return "$name\$_DFFE_PP_" }
proc plain_flop {name} { return "$name\$_DFF_P_" }

set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

# Spares by kind, nearest first
# A spare is free while every input is on a tie net of its own cluster.
foreach inst [$block getInsts] {
  if {![regexp {^spare\d+_} [$inst getName]]} continue
  dict lappend spares [[$inst getMaster] getName] $inst
}
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare*_low_* [$net getName]]} { return 0 }
  }
  return 1
}
set taken [dict create]
proc take_spare {master anchor} {
  set best ""
  set best_distance Inf
  foreach inst [dict get $::spares $master] {
    if {[dict exists $::taken [$inst getName]] || ![spare_free $inst]} continue
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no free $master" }
  dict set ::taken [$best getName] 1
  dict lappend ::used $master [$best getName]
  $best setDoNotTouch 0
  return $best
}

# Spares and their ties are dont_touch, so the flag is lifted for each change.
proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  touch $net
}

# A spare gate with its inputs in pin order, driving a new net
# Each gate is taken nearest the cells that drive its inputs, so that every long wire is
# driven by a gate near its source.
set used [dict create]
set pins {
  INVx2_ASAP7_75t_R {A}
  BUFx4_ASAP7_75t_R {A}
  NAND2x1_ASAP7_75t_R {A B}
  NOR2x1_ASAP7_75t_R {A B}
  NAND3x1_ASAP7_75t_R {A B C}
  NOR3x1_ASAP7_75t_R {A B C}
  AND2x2_ASAP7_75t_R {A B}
  OR2x2_ASAP7_75t_R {A B}
  AO21x1_ASAP7_75t_R {A1 A2 B}
  OA21x2_ASAP7_75t_R {A1 A2 B}
  AO22x1_ASAP7_75t_R {A1 A2 B1 B2}
}
proc gate {name master args} {
  connect [take_spare $master [expr {[info exists ::near] ? $::near : [sources $args]}]] $name {*}$args
}
proc connect {inst name args} {
  set master [[$inst getMaster] getName]
  set names [dict get $::pins $master]
  if {[llength $names] != [llength $args]} { error "$name: $master takes [llength $names] inputs" }
  foreach pin $names net $args {
    rewire [$inst findITerm $pin] $net
  }
  set output [odb::dbNet_create $::block fix1_$name]
  [$inst findITerm Y] connect $output
  touch $output
  puts [format "  %-16s %-22s %s" $name [$inst getName] [lmap net $args { $net getName }]]
  return $output
}

# The same, taken nearest a given place
proc gate_at {place name master args} {
  set saved [expr {[info exists ::near] ? $::near : ""}]
  set ::near $place
  set net [gate $name $master {*}$args]
  if {$saved eq ""} { unset ::near } else { set ::near $saved }
  return $net
}

# A spare flip-flop for an RTL register, on its own clock and chain
# The map of spares to registers goes beside the netlist for the equivalence proof.
set register_map {}
proc spare_flop {register anchor} {
  set inst [take_spare SDFHx1_ASAP7_75t_R $anchor]
  puts [format "  %-16s %-22s" $register [$inst getName]]
  lappend ::register_map "[$inst getName] $register"
  return $inst
}

# The net ahead of a register's D, and a new net in its place
proc data_input {name} {
  set net [[[register $name] findITerm D] getNet]
  touch $net
  return $net
}
proc drive_data {name net} {
  rewire [[register $name] findITerm D] $net
}

proc sources {nets} {
  set x 0.0
  set y 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [center [$iterm getInst]] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
      incr count
    }
  }
  if {!$count} { error "no driver on [lmap net $nets { $net getName }]" }
  list [expr {$x / $count}] [expr {$y / $count}]
}

# The answer registers, where the new flip-flops go
proc anchor {pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [center $inst] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
    incr count
  }
  if {!$count} { error "no instance matches $pattern" }
  list [expr {$x / $count}] [expr {$y / $count}]
}
set answer [anchor {u_ring.u_bridge.result_rdata*}]

# At 678.1 ps (the fast grades) the parent's timing on its own extracted wires tells the fix which
# copy of each existing signal to read.
set decode_registers [expr {$::env(LAYOUT_GRADE) eq "fast"}]
if {$decode_registers} {
  read_spef [file rootname $::env(FIX_START)].spef
  read_timing $::env(REPORT_SDC)
  set_propagated_clock [all_clocks]
}
proc driver_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
      return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
    }
  }
  return 1e9
}

# Wiring above the held layer (FIX_HOLD_ABOVE), which the fix must not touch
set hold_level 99
if {[info exists ::env(FIX_HOLD_ABOVE)] && $::env(FIX_HOLD_ABOVE) ne ""} {
  set hold_level [[[ord::get_db_tech] findLayer $::env(FIX_HOLD_ABOVE)] getRoutingLevel]
}
proc upper_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL" && [[$via getTopLayer] getRoutingLevel] > $::hold_level} { return 1 }
    } elseif {[[$shape getTechLayer] getRoutingLevel] > $::hold_level} {
      return 1
    }
  }
  return 0
}

# At 678.1 ps the fix reads an existing signal from one copy: its own net, or the output of an
# inverter that the net drives, inverted again beside that inverter. Copies without wiring above
# the held layer come first; among them the net itself where it has 100 ps of slack or more,
# else the copy with the most slack. Below 678.1 ps the fix reads the net itself.
set tapped [dict create]
proc tap {net} {
  if {!$::decode_registers} { return $net }
  if {[dict exists $::tapped [$net getName]]} { return [dict get $::tapped [$net getName]] }
  set copies [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match INV* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} { lappend copies $out }
  }
  set low [lmap copy $copies { expr {[upper_wiring $copy] ? [continue] : $copy} }]
  if {[llength $low]} { set copies $low }
  set best [lindex $copies 0]
  if {$best ne $net || [driver_slack $net] < 100.0} {
    foreach copy $copies {
      if {[driver_slack $copy] > [driver_slack $best]} { set best $copy }
    }
  }
  if {$best ne $net} {
    puts [format "  tap of %s from %s, slack %.1f against %.1f" [$net getName] [$best getName] \
      [driver_slack $best] [driver_slack $net]]
    set best [gate_at [sources $best] tap_[$net getName] INVx2_ASAP7_75t_R $best]
  }
  dict set ::tapped [$net getName] $best
  return $best
}

# Register file inputs
global_route -start_incremental
puts "metal fix 1 gates"
set bridge u_ring.u_bridge
set gate_enable [[[register $bridge.u_regs.u_gate.u_icg] findITerm ENA] getNet]
set not_reset [register_output [plain_flop $bridge.clk_reset]]
for {set bit 0} {$bit < 16} {incr bit} {
  set nA($bit) [register_output [flop "$bridge.request_address\[$bit\]"]]
}
set not_write [register_output [flop $bridge.request_write]]

# Spares that end timing paths are taken first, nearest their loads: the merge gate in front
# of each answer register, then the four flip-flops beside the answer registers.
# The new term a AND b is ORed into each answer register's old input, which ends the slowest
# existing answer paths. Where an inverter drives only that input, its input and the inverted
# term meet in one NAND2 in the inverter's place, which is quicker than the inverter and an
# AO21. Otherwise the old input enters an AO21 at its fastest pin.
proc plan_merge {name} {
  set old [data_input $name]
  set driver ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set place [center [register $name]]
  if {$driver ne "" && [string match INV* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 2} {
    return [list $name [take_spare NAND2x1_ASAP7_75t_R $place] [[$driver findITerm A] getNet]]
  }
  # At 678.1 ps an OR2x2 with the term made ahead of it is quicker than an AO21x1.
  if {$::decode_registers} {
    return [list $name [take_spare OR2x2_ASAP7_75t_R $place] $old]
  }
  return [list $name [take_spare AO21x1_ASAP7_75t_R $place] $old]
}
proc finish_merge {plan label a b} {
  lassign $plan name inst input
  set place [center [register $name]]
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    set not_term [gate_at $place ${label}_not_term NAND2x1_ASAP7_75t_R $a $b]
    drive_data $name [connect $inst $label $input $not_term]
  } elseif {[string match OR2* [[$inst getMaster] getName]]} {
    set term [gate_at $place ${label}_term AND2x2_ASAP7_75t_R $a $b]
    drive_data $name [connect $inst $label $input $term]
  } else {
    drive_data $name [connect $inst $label $a $b $input]
  }
}
for {set bit 0} {$bit <= 4} {incr bit} {
  set merge_plan($bit) [plan_merge [flop "$bridge.result_rdata\[$bit\]"]]
}
# At 678.1 ps the four flip-flops stand beside the channels' status registers, where their set
# terms are made, and the read term makes the long way to the answer registers.
set miss_anchor [expr {$decode_registers ? [anchor {u_channel[01].status*}] : $answer}]
for {set bit 0} {$bit < 4} {incr bit} {
  set miss_flop($bit) [spare_flop "$bridge.u_regs.record_misses\[$bit\]" $miss_anchor]
  set not_miss($bit) [[$miss_flop($bit) findITerm QN] getNet]
}

# At 678.1 ps (the fast grades) the address terms that the fix adds are decoded into flip-flops
# that sample the request word in every cycle, beside the answer registers. A parent that
# already decodes ID into a hit register keeps it for the ID term.
if {$decode_registers} {
  set misses_flop [spare_flop "$bridge.u_regs.hit_misses" $answer]
  set id_register [$block findInst [flop "$bridge.u_regs.decode\[12\]"]]
  if {$id_register eq "NULL"} {
    set id_flop [spare_flop "$bridge.u_regs.hit_id_fix" $answer]
    set not_id [[$id_flop findITerm QN] getNet]
  } else {
    puts "  ID term from [$id_register getName]"
    set not_id [tap [register_output [flop "$bridge.u_regs.decode\[12\]"]]]
  }
  set not_misses [[$misses_flop findITerm QN] getNet]
}

if {$decode_registers} {
  # Address 0x0000 and 0x0006 into the decode flip-flops, and the terms that they enter with the
  # write bit, the reset and coef_done. The request registers start the slowest existing answer
  # paths, so each gate that loads one of their nets, or the reset's and the write bit's, is
  # taken nearest its driver, and the address bits that feed more than one gate are buffered
  # there. The rest is taken nearest the answer registers. The request registers settle long
  # before access_valid, so access_valid and the reset enter each term at its last gates.
  # A term reads one copy of each request address bit: the register's own net, or the output of
  # an inverter that it drives. It takes the copy with the most slack in the parent among those
  # that have no wiring above the held layer (FIX_HOLD_ABOVE), so that the fix can route below
  # it alone, and a copy with such wiring only where there is no other. A literal is a net and
  # the level that it has when the term holds.
  proc address_literal {bit value} {
    set copies [list [list $::nA($bit) [expr {!$value}]]]
    foreach iterm [$::nA($bit) getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match INV* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend copies [list $out [expr {!!$value}]] }
    }
    set best ""
    foreach copy $copies {
      set net [lindex $copy 0]
      set rank [list [expr {![upper_wiring $net]}] [driver_slack $net]]
      if {$best eq "" || [lindex $rank 0] > [lindex $best_rank 0]
          || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] > [lindex $best_rank 1])} {
        set best $copy
        set best_rank $rank
      }
    }
    puts [format "  address %2d = %d from %-12s slack %.1f%s" $bit $value [[lindex $best 0] getName] \
      [lindex $best_rank 1] [expr {[lindex $best_rank 0] ? "" : ", wired above $::env(FIX_HOLD_ABOVE)"}]]
    return $best
  }

  # The AND of literals as a tree of NAND and NOR spares, each gate nearest its inputs' drivers
  # unless a place is given. It returns a literal too. Where a round leaves one literal of each
  # level, the one that must be high is inverted.
  proc match {label literals} {
    set level 0
    while {[llength $literals] > 1} {
      set highs {}
      set lows {}
      foreach literal $literals {
        lassign $literal net high
        if {$high} { lappend highs $net } else { lappend lows $net }
      }
      if {[llength $highs] == 1 && [llength $lows] == 1} {
        set literals [list [list [gate ${label}_${level}_invert INVx2_ASAP7_75t_R [lindex $highs 0]] 0] \
          [list [lindex $lows 0] 0]]
        incr level
        continue
      }
      set next {}
      set index 0
      foreach {nets masters high} [list $highs {_ NAND2x1 NAND3x1} 0 $lows {_ NOR2x1 NOR3x1} 1] {
        for {set i 0} {$i < [llength $nets]} {incr i 3} {
          set group [lrange $nets $i [expr {$i + 2}]]
          if {[llength $group] == 1} {
            lappend next [list [lindex $group 0] [expr {!$high}]]
            continue
          }
          set master [lindex $masters [expr {[llength $group] - 1}]]_ASAP7_75t_R
          lappend next [list [gate ${label}_${level}_[incr index] $master {*}$group] $high]
        }
      }
      set literals $next
      incr level
    }
    return [lindex $literals 0]
  }

  # A decode flip-flop's D: the term, inverted where it is low when it holds
  proc decode_into {flop label literal} {
    lassign $literal net high
    if {!$high} { set net [gate ${label}_next INVx2_ASAP7_75t_R $net] }
    rewire [$flop findITerm D] $net
  }

  # Address 0x0006, and 0x0000 where the parent has no ID hit register, into the decode
  # flip-flops. The bits above 2 are zero in both, and are matched once.
  proc decode_address {} {
    set upper {}
    for {set bit 15} {$bit >= 3} {incr bit -1} { lappend upper [address_literal $bit 0] }
    set upper_zero [match address_15_3_zero $upper]
    set ::near $::answer
    set misses [match misses [list $upper_zero [address_literal 2 1] [address_literal 1 1] [address_literal 0 0]]]
    decode_into $::misses_flop misses $misses
    if {[info exists ::id_flop]} {
      set id [match id [list $upper_zero [address_literal 2 0] [address_literal 1 0] [address_literal 0 0]]]
      decode_into $::id_flop id $id
    }
    unset ::near
  }
  set not_reset [gate not_reset_buffer BUFx4_ASAP7_75t_R [tap $not_reset]]
  set not_write [gate not_write_buffer BUFx4_ASAP7_75t_R [tap $not_write]]
  decode_address
  set near $answer
  set not_misses_copy [gate not_misses_buffer BUFx4_ASAP7_75t_R $not_misses]
  set write [gate write INVx2_ASAP7_75t_R $not_write]

  # coef_done, which answers ahead of the register file
  set not_channel [tap [register_output [flop $bridge.u_regs.coef_channel]]]
  set channel [gate coef_channel INVx2_ASAP7_75t_R $not_channel]
  set not_selected [gate coef_not_selected AO22x1_ASAP7_75t_R $channel \
    [tap [register_output [plain_flop u_channel1.u_resampler.coef_done]]] $not_channel \
    [tap [register_output [plain_flop u_channel0.u_resampler.coef_done]]]]
  set coef_done [gate coef_done NOR2x1_ASAP7_75t_R [tap [register_output [flop $bridge.u_regs.coef_pending]]] $not_selected]

  set misses_read [gate misses_read NOR3x1_ASAP7_75t_R $not_misses $write $coef_done]
  set id_read [gate id_read_in_access NOR3x1_ASAP7_75t_R $not_id $write $coef_done]

  # access_valid is the register file gate's enable, access_valid or its reset, where the
  # other term is out of reset.
  set id_read [gate id_read AND2x2_ASAP7_75t_R $id_read $not_reset]
  set misses_read [gate misses_read_out_of_reset AND2x2_ASAP7_75t_R $misses_read $not_reset]
  set read_misses [gate read_misses AND2x2_ASAP7_75t_R $gate_enable $misses_read]
  set misses_access [gate misses_access INVx2_ASAP7_75t_R $not_misses]
  set not_access_misses [gate not_access_misses NAND3x1_ASAP7_75t_R $gate_enable $misses_access $not_reset]
} else {
  # Address 0x0000 and 0x0006, with the write bit, the reset and coef_done
  # The request registers settle long before access_valid, which comes late through the reset
  # and the crossing's state, so access_valid and the reset enter each term at its last gates.
  # The address bits that feed more than one gate are buffered, because the existing answer
  # paths start there. This part of the fix is taken nearest the answer registers.
  set near $answer
  set not_reset [gate not_reset_buffer BUFx4_ASAP7_75t_R $not_reset]
  set not_write [gate not_write_buffer BUFx4_ASAP7_75t_R $not_write]
  foreach bit {2 1 0} {
    set nA($bit) [gate address_${bit}_buffer BUFx4_ASAP7_75t_R $nA($bit)]
  }
  set upper_1 [gate address_15_13 NAND3x1_ASAP7_75t_R $nA(15) $nA(14) $nA(13)]
  set upper_2 [gate address_12_10 NAND3x1_ASAP7_75t_R $nA(12) $nA(11) $nA(10)]
  set upper_3 [gate address_9_7 NAND3x1_ASAP7_75t_R $nA(9) $nA(8) $nA(7)]
  set upper_4 [gate address_6_4 NAND3x1_ASAP7_75t_R $nA(6) $nA(5) $nA(4)]
  set address_3 [gate address_3 INVx2_ASAP7_75t_R $nA(3)]
  set upper_zero [gate address_15_7_zero NOR3x1_ASAP7_75t_R $upper_1 $upper_2 $upper_3]
  set lower_zero [gate address_6_3_zero NOR2x1_ASAP7_75t_R $upper_4 $address_3]
  set address_0 [gate address_0 INVx2_ASAP7_75t_R $nA(0)]
  set offset_6 [gate offset_6 NOR3x1_ASAP7_75t_R $nA(2) $nA(1) $address_0]
  set not_misses [gate not_misses NAND3x1_ASAP7_75t_R $upper_zero $lower_zero $offset_6]
  set not_misses_copy [gate not_misses_copy NAND3x1_ASAP7_75t_R $upper_zero $lower_zero $offset_6]
  set write [gate write INVx2_ASAP7_75t_R $not_write]
  set not_offset_0 [gate not_offset_0 NAND3x1_ASAP7_75t_R $nA(2) $nA(1) $nA(0)]

  # coef_done, which answers ahead of the register file
  set not_channel [register_output [flop $bridge.u_regs.coef_channel]]
  set channel [gate coef_channel INVx2_ASAP7_75t_R $not_channel]
  set not_selected [gate coef_not_selected AO22x1_ASAP7_75t_R $channel \
    [register_output [plain_flop u_channel1.u_resampler.coef_done]] $not_channel \
    [register_output [plain_flop u_channel0.u_resampler.coef_done]]]
  set coef_done [gate coef_done NOR2x1_ASAP7_75t_R [register_output [flop $bridge.u_regs.coef_pending]] $not_selected]

  set misses_read [gate misses_read NOR3x1_ASAP7_75t_R $not_misses $write $coef_done]
  set offset_0_read [gate offset_0_read NOR3x1_ASAP7_75t_R $not_offset_0 $write $coef_done]
  set not_id_read [gate not_id_read NAND3x1_ASAP7_75t_R $upper_zero $lower_zero $offset_0_read]

  # access_valid is the register file gate's enable, access_valid or its reset, where the
  # other term is out of reset.
  set reset [gate reset INVx2_ASAP7_75t_R $not_reset]
  set id_read [gate id_read NOR2x1_ASAP7_75t_R $not_id_read $reset]
  set misses_read [gate misses_read_out_of_reset AND2x2_ASAP7_75t_R $misses_read $not_reset]
  set read_misses [gate read_misses AND2x2_ASAP7_75t_R $gate_enable $misses_read]
  set misses_access [gate misses_access INVx2_ASAP7_75t_R $not_misses_copy]
  set not_access_misses [gate not_access_misses NAND3x1_ASAP7_75t_R $gate_enable $misses_access $not_reset]
}

# Answer registers
for {set bit 0} {$bit < 4} {incr bit} {
  set miss($bit) [gate_at [center $miss_flop($bit)] record_misses_$bit INVx2_ASAP7_75t_R $not_miss($bit)]
  finish_merge $merge_plan($bit) answer_data_$bit $read_misses $miss($bit)
}
finish_merge $merge_plan(4) answer_data_4 $gate_enable $id_read
set name [flop "$bridge.result_status\[1\]"]
set old [data_input $name]
drive_data $name [gate_at [center [register $name]] answer_status_1 AND2x2_ASAP7_75t_R $old $not_access_misses]
unset near

if {$decode_registers} {
  # Set terms of each channel: the third header beat of a header-only record enters the FIFO
  # At 678.1 ps each channel's term is made beside its header beat and status registers, next to
  # the four flip-flops: the state decode beside the state register, buffered onto the long wire,
  # the FIFO count's beside the count. Each existing net is read through tap.
  proc near_registers {pattern} { return [anchor $pattern] }
  foreach channel {0 1} {
    set unit u_channel$channel
    set state_2 [gate ${unit}_state_2 INVx2_ASAP7_75t_R [tap [register_output [flop "$unit.state\[2\]"]]]]
    set not_header [gate ${unit}_not_header NAND3x1_ASAP7_75t_R $state_2 \
      [tap [register_output [flop "$unit.state\[1\]"]]] [tap [register_output [flop "$unit.state\[0\]"]]]]
    set not_header [gate ${unit}_not_header_buffer BUFx4_ASAP7_75t_R $not_header]
    set count_low [gate ${unit}_count_low NAND3x1_ASAP7_75t_R \
      [tap [register_output [flop "$unit.u_stream_out.count\[2\]"]]] \
      [tap [register_output [flop "$unit.u_stream_out.count\[1\]"]]] \
      [tap [register_output [flop "$unit.u_stream_out.count\[0\]"]]]]
    set not_full [gate ${unit}_not_full OR2x2_ASAP7_75t_R \
      [tap [register_output [flop "$unit.u_stream_out.count\[3\]"]]] $count_low]
    set header [near_registers "$unit.header_beat*"]
    set beat_0 [gate_at $header ${unit}_beat_0 INVx2_ASAP7_75t_R [tap [register_output [flop "$unit.header_beat\[0\]"]]]]
    set third_beat [gate_at $header ${unit}_third_beat NOR3x1_ASAP7_75t_R \
      [tap [register_output [flop "$unit.header_beat\[1\]"]]] $beat_0 $not_header]
    set not_done [gate_at $header ${unit}_not_done NAND2x1_ASAP7_75t_R $third_beat $not_full]
    set status [near_registers "$unit.status*"]
    set not_status_0 [tap [register_output [flop "$unit.status\[0\]"]]]
    set not_status_1 [tap [register_output [flop "$unit.status\[1\]"]]]
    set status_0 [gate_at $status ${unit}_status_0 INVx2_ASAP7_75t_R $not_status_0]
    set status_1 [gate_at $status ${unit}_status_1 INVx2_ASAP7_75t_R $not_status_1]
    set expired($channel) [gate_at $status ${unit}_expired NOR3x1_ASAP7_75t_R $not_done $status_1 $not_status_0]
    set invalid($channel) [gate_at $status ${unit}_invalid NOR3x1_ASAP7_75t_R $not_done $not_status_1 $status_0]
  }

  # RECORD_MISSES: set wins over clear, reset over both, each bit's gates beside its flip-flop
  # The clear term is made beside the request registers, whose nets start answer paths.
  set set_term [list $expired(0) $expired(1) $invalid(0) $invalid(1)]
  for {set bit 0} {$bit < 4} {incr bit} {
    set clear [gate miss_clear_$bit NOR3x1_ASAP7_75t_R $not_misses_copy $not_write \
      [tap [register_output [flop "$bridge.request_wdata\[$bit\]"]]]]
    set near [center $miss_flop($bit)]
    set kept [gate miss_kept_$bit NAND2x1_ASAP7_75t_R $gate_enable $clear]
    set held [gate miss_held_$bit AND2x2_ASAP7_75t_R $miss($bit) $not_reset]
    set next [connect [take_spare AO22x1_ASAP7_75t_R $near] record_misses_d_$bit [lindex $set_term $bit] $not_reset $held $kept]
    rewire [$miss_flop($bit) findITerm D] $next
    unset near
  }
} else {
  # Set terms of each channel: the third header beat of a header-only record enters the FIFO
  # The state register stands apart from the header beat, status and FIFO count, so its decode
  # is buffered onto the long wire.
  foreach channel {0 1} {
    set unit u_channel$channel
    set state_2 [gate ${unit}_state_2 INVx2_ASAP7_75t_R [register_output [flop "$unit.state\[2\]"]]]
    set not_header [gate ${unit}_not_header NAND3x1_ASAP7_75t_R $state_2 \
      [register_output [flop "$unit.state\[1\]"]] [register_output [flop "$unit.state\[0\]"]]]
    set not_header [gate ${unit}_not_header_buffer BUFx4_ASAP7_75t_R $not_header]
    set beat_0 [gate ${unit}_beat_0 INVx2_ASAP7_75t_R [register_output [flop "$unit.header_beat\[0\]"]]]
    set third_beat [gate ${unit}_third_beat NOR3x1_ASAP7_75t_R \
      [register_output [flop "$unit.header_beat\[1\]"]] $beat_0 $not_header]
    set count_low [gate ${unit}_count_low NAND3x1_ASAP7_75t_R \
      [register_output [flop "$unit.u_stream_out.count\[2\]"]] \
      [register_output [flop "$unit.u_stream_out.count\[1\]"]] \
      [register_output [flop "$unit.u_stream_out.count\[0\]"]]]
    set not_full [gate ${unit}_not_full OR2x2_ASAP7_75t_R \
      [register_output [flop "$unit.u_stream_out.count\[3\]"]] $count_low]
    set not_done [gate ${unit}_not_done NAND2x1_ASAP7_75t_R $third_beat $not_full]
    set not_status_0 [register_output [flop "$unit.status\[0\]"]]
    set not_status_1 [register_output [flop "$unit.status\[1\]"]]
    set status_0 [gate ${unit}_status_0 INVx2_ASAP7_75t_R $not_status_0]
    set status_1 [gate ${unit}_status_1 INVx2_ASAP7_75t_R $not_status_1]
    set expired($channel) [gate ${unit}_expired NOR3x1_ASAP7_75t_R $not_done $status_1 $not_status_0]
    set invalid($channel) [gate ${unit}_invalid NOR3x1_ASAP7_75t_R $not_done $not_status_1 $status_0]
  }

  # RECORD_MISSES: set wins over clear, reset over both, each bit's gates beside its flip-flop
  set set_term [list $expired(0) $expired(1) $invalid(0) $invalid(1)]
  for {set bit 0} {$bit < 4} {incr bit} {
    set near [center $miss_flop($bit)]
    set clear [gate miss_clear_$bit NOR3x1_ASAP7_75t_R $not_misses_copy $not_write \
      [register_output [flop "$bridge.request_wdata\[$bit\]"]]]
    set kept [gate miss_kept_$bit NAND2x1_ASAP7_75t_R $gate_enable $clear]
    set held [gate miss_held_$bit AND2x2_ASAP7_75t_R $miss($bit) $not_reset]
    set next [connect [take_spare AO22x1_ASAP7_75t_R $near] record_misses_d_$bit [lindex $set_term $bit] $not_reset $held $kept]
    rewire [$miss_flop($bit) findITerm D] $next
  }
  unset near
}

# Spares used and left
puts "spares used and left"
dict for {master insts} $spares {
  set taken [expr {[dict exists $used $master] ? [llength [dict get $used $master]] : 0}]
  puts [format "  %-22s %3d used %4d left" $master $taken [expr {[llength $insts] - $taken}]]
}

# The same by cluster, for each cluster that the fix drew on: kind, used and left
set clusters [dict create]
dict for {master insts} $spares {
  foreach inst $insts {
    regexp {^(spare\d+)_} [$inst getName] -> cluster
    dict incr clusters "$cluster $master"
  }
}
set drawn [dict create]
dict for {master names} $used {
  foreach name $names {
    regexp {^(spare\d+)_} $name -> cluster
    dict incr drawn "$cluster $master"
  }
}
puts "spares used and left by cluster"
foreach cluster [lsort -unique [lmap key [dict keys $drawn] { lindex $key 0 }]] {
  set line [format "  %-8s" $cluster]
  foreach key [lsort [dict keys $clusters "$cluster *"]] {
    set master [lindex $key 1]
    set taken [expr {[dict exists $drawn $key] ? [dict get $drawn $key] : 0}]
    if {!$taken} continue
    append line [format " %s %d, %d left;" [regsub {_ASAP7_75t_R$} $master ""] $taken [expr {[dict get $clusters $key] - $taken}]]
  }
  puts [string trimright $line ";"]
}

# Routing of the touched nets only
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "nets touched [dict size $touched], wires removed $rerouted"
set file [open $reports/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# Held layers: where FIX_HOLD_ABOVE names a layer, the wiring above it stays as it is. The patched
# layout goes out as DEF with the touched nets unrouted; flow/fix_route.tcl routes them against
# every other net's wiring held as fixed shapes, and flow/fix_finish.tcl reads the result.
if {[info exists ::env(FIX_HOLD_ABOVE)] && $::env(FIX_HOLD_ABOVE) ne ""} {
  write_def $layout_dir/fix_patched.def
  set file [open $layout_dir/register_map.txt w]
  puts $file [join $register_map \n]
  close $file
  exit
}

global_route -end_incremental -congestion_report_file $reports/fix_congestion.rpt
detailed_route -output_drc $reports/fix_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/antenna.rpt
drt::check_drc -output_file $reports/final_drc.rpt

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
set file [open $layout_dir/register_map.txt w]
puts $file [join $register_map \n]
close $file

source [file dirname [info script]]/fix_report.tcl
