source [file dirname [info script]]/setup.tcl

# Routing of a metal fix's nets with every other wire held
# The patched layout comes from flow/metal_fix.tcl as DEF, with the touched nets unrouted. Every
# other net becomes a special net whose wires and vias are fixed shapes, so the router can neither
# move nor reroute it, and the touched nets are routed on M1 up to FIX_HOLD_ABOVE alone.
set hold_above $::env(FIX_HOLD_ABOVE)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
read_def $layout_dir/fix_patched.def
set block [ord::get_db_block]
set reports $layout_dir/reports

set file [open $reports/touched_nets.txt]
set touched [dict create]
foreach name [split [string trim [read $file]] \n] { dict set touched $name 1 }
close $file

# The spares' tie nets are routed again too, so that a fix net may push them aside.
foreach net [$block getNets] {
  if {![string match spare*_low_* [$net getName]] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  dict set touched [$net getName] 1
}
set file [open $reports/routed_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# A tech via's shapes are centred on its origin.
set held 0
set boxes 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets $held with $boxes shapes, nets to route [dict size $touched]"

set_routing_layers -signal M2-$hold_above -clock M2-$hold_above
global_route -congestion_report_file $reports/fix_congestion.rpt -verbose
detailed_route -output_drc $reports/fix_drc.rpt -droute_end_iter 64 -bottom_routing_layer M2 \
  -top_routing_layer $hold_above -verbose 1
write_def $layout_dir/fix_routed.def
