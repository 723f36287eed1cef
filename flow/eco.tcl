source [file dirname [info script]]/setup.tcl

# Routed layout, wires before constraints
# The port budgets count from the register whose clock arrival is nearest the mean when the
# constraints are read, so the repair reads them on extracted wires, as sign-off does. It works
# on the functional constraints with the flow's port hold margin (scan_free 0): the shift
# budgets of the earlier stages hide the scan outputs' functional budget, and the shift paths
# keep the hold repair that those stages gave them.
set ::clock_tree_built 1
set ::scan_free 0
read_views {slow fast}
read_db $layout_dir/route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/route.spef
read_spef $layout_dir/route.spef
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set reports $layout_dir/reports
file mkdir $reports

# Repair on extracted wires
# Global-route estimates missed long nets across the die by up to 80 ps (the scan outputs of
# the eastern chains), so the last repair works on the extracted layout.
source $::env(ECO_REPAIR)

save_stage eco
