source [file dirname [info script]]/setup.tcl

read_views
read_db $layout_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Flop swap
# The kit's scan flop has only QN, as the plain DFFHQN does, so the swap keeps the logic and
# every chain inverts at each stage. SI stays open until the chains are stitched by location.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
set swapped 0
set left_plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {![string match ICG* [$master getName]]} { lappend left_plain "[$inst getName] [$master getName]" }
    continue
  }
  # swapMaster refuses masters with other pins, so the flop is made anew under its own name
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops to scan flops"
if {[llength $left_plain]} {
  puts "flops without a scan twin:"
  foreach entry $left_plain { puts "  $entry" }
  error "[llength $left_plain] flops have no scan twin"
}

global_connect

save_stage scan
