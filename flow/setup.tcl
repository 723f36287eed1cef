# Layout settings and common steps for lewisia_zre

set design lewisia_zre
set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)

# Kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set history_master fakeram_256x128
set coef_master fakeram7_64x256
set macro_masters [list $history_master $coef_master]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# Timing views: the slow corner for placement, the fast one too for hold, all three for the
# block's own views
set corner_views {slow SS typical TT fast FF}
proc kit_libs {view} {
  global platform
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view}_nldm_2\[12\]*.lib*]
    }
  }
  return $libs
}

# Outline
# The core is sized from the scan netlist, the cell area after the flop swap without macros:
# core area = macro area + cell area / core_util, and core_aspect = width / height.
# The outline is frozen with the RTL: core_size holds the core that 51% gave on the placed
# scan netlist (7,529.5 um2, 51.3% after snapping), and overrides both.
set core_util 0.51
set core_aspect 1.4
set core_size {212.544 151.200}
set core_margin 2.16
set grid_x 0.432
set grid_y 2.16

# Bank band and coefficient pairs
# A pair channel is sized on the cells one net away from its two macros' signal pins and room
# for hold buffers on every macro input, about five at the fast corner next to a bank. The
# placer draws about as much again into a bank channel (repair buffers, end caps, the rest of
# the return network), so that logic is taken at 42%. At 45% the routed channels reached 66%,
# over their 65% budget, once routing repair had added its buffers. The coefficient macros'
# write data comes from far-off registers and needs about one hold buffer an input, and their
# channels fill to 60%.
set hold_buffer BUFx2_ASAP7_75t_R
set bank_hold_buffers 5
set coef_hold_buffers 1
set bank_channel_fill 0.42
set coef_channel_fill 0.60
set bank_channel_min 7.0
set coef_channel_min 10.0
set hold_room 0.10

# The final revision places at 56% where the base places at 51%, and without a cap the placer
# fills the bank channels as densely as the rest: 57%, which hold repair took to 65%, the edge
# of their budget. Caps of 80, 85 and 90% during global placement left them at 55, 58 and 60%
# after hold repair, and the strips at 64.3, 63.9 and 63.3%, so both revisions place with 90%.
set bank_channel_density 90

# Five sites of halo on the pin edges keep cell pins clear of the M4 pin stubs, and two rows
# above and below keep the rails' via stacks off the macro edge.
set macro_halo_x 0.27
set macro_halo_y 0.54

# Pins
# Each pin's place comes from the pin assignment table. Edges and layers are what the floorplan
# check holds the pins to.
set pin_table [file join [file dirname [info script]] lewisia_zre.pins.csv]
set pin_layers_hor {M4 M6}
set pin_layers_ver {M5 M7}
set pin_edges {
  west  {cap_* trig_*}
  east  {rep0_* rep1_*}
  north {clk rst_n ring_* scan_* test_mode}
}

# Power grid
set tap_distance 25
set supply_pin_layers {M8 M9}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
# Repair adds no scan flops or clock gates of its own, and no weak cells.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set place_density 0.55
set place_density_cap 0.57
set place_seed 1

# Trigger input registers of the final revision's fast grade
# The placer strings the 64 input registers out along the 140 um between the west pins and the
# queue, which left some of them beyond any spare cluster's reach and put part of that wire into
# the ports' input budget. That configuration keeps them in a box beside the pins (die
# coordinates in um, the pins at y 86.8 to 93.1), about 1.4 times their area. The placer keeps
# other cells out of it, so it is no larger.
set input_register_pattern {u_trigger.input_data*}
set input_register_box {}
if {[info exists ::env(LAYOUT_REVISION)] && $::env(LAYOUT_REVISION) eq "final_fast"} {
  set input_register_box {2.16 86.0 8.6 94.0}
}

# Scan twin of a plain flop (DFFHQNx2_ASAP7_75t_L becomes SDFHx2_ASAP7_75t_L)
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc read_views {{corners slow}} {
  global tech_lef cell_lefs platform macro_masters corner_views
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  # The macros have a typical view only, which serves every corner.
  if {[llength $corners] > 1} { define_corners {*}$corners }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [kit_libs [dict get $corner_views $corner]] { read_liberty {*}$option $lib }
    foreach macro $macro_masters {
      read_liberty {*}$option $platform/lib/NLDM/$macro.lib
    }
  }
}

proc read_timing {{sdc ""}} {
  global platform
  read_sdc [expr {$sdc eq "" ? $::env(LAYOUT_SDC) : $sdc}]
  source $platform/setRC.tcl
  # The kit gives M8 and M9 no resistance, so they take the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Extracted wires, when given, come before the constraints: the port budgets count from the
# register whose clock arrival is nearest the mean when the constraints are read, as in sign-off.
proc load_stage {stage {corners slow} {sdc ""} {spef ""}} {
  global layout_dir
  read_views $corners
  read_db $layout_dir/$stage.odb
  if {$spef ne ""} { read_spef $spef }
  read_timing $sdc
}

# A stage after the clock tree: the constraints see the built tree, and clocks propagate.
proc load_clocked_stage {stage corners {sdc ""} {spef ""}} {
  set ::clock_tree_built 1
  load_stage $stage $corners $sdc $spef
  set_propagated_clock [all_clocks]
}

# Pair channels of the bank band, as {x0 y0 x1 y1} in microns from the placed banks
proc bank_channels {} {
  global history_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set banks [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $history_master} continue
    list [[$inst getBBox] xMin] $inst
  }]
  set channels {}
  foreach {left right} [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }] {
    set box [list [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [[$right getBBox] yMax]]
    lappend channels [lmap coordinate $box { expr {double($coordinate) / $dbu} }]
  }
  return $channels
}

proc save_stage {stage} {
  global layout_dir
  write_db $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
  write_verilog $layout_dir/$stage.v
}

set_thread_count $::env(LAYOUT_THREADS)
