source [file dirname [info script]]/setup.tcl

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Slew, load and fanout repair, scan_en's tree among them
estimate_parasitics -placement
repair_design

# Detailed placement
detailed_placement
improve_placement -random_seed $place_seed
check_placement -verbose

save_stage detail
