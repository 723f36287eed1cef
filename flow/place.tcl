source [file dirname [info script]]/setup.tcl

load_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Bank channel caps
# The caps hold during global placement only, since the legalizer would take the fixed end caps
# under them for overlaps.
set caps [lmap channel [bank_channels] {
  create_blockage -region $channel -max_density $bank_channel_density
}]

# Trigger input registers beside their pins, where the configuration asks for it
if {[llength $input_register_box]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block input_registers]
  odb::dbBox_create $region {*}[lmap value $input_register_box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region input_registers]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $input_register_pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members != 64} { error "input register box holds $members registers, not 64" }
  puts "input register box [join $input_register_box { }] um, $members registers"
}

# Global placement, with the placer's own buffering and sizing on late paths
# The routability cap keeps the room that the placer makes for crowded routes from raising the
# density past the strips' budget.
global_placement -timing_driven -density $place_density -random_seed $place_seed \
  -routability_max_density $place_density_cap
foreach cap $caps { odb::dbBlockage_destroy $cap }

# Spare clusters, then scan chains, then legal places for everything
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/stitch.tcl
detailed_placement

save_stage place
