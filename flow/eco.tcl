source [file dirname [info script]]/setup.tcl

load_clocked_stage route {slow fast} $eco_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set reports $layout_dir/reports
file mkdir $reports

# Repair on extracted wires
# Global-route estimates missed long nets across the die by up to 80 ps (the scan outputs of
# the eastern chains), so the last repair works on the extracted layout.
source $::env(ECO_REPAIR)

save_stage eco
