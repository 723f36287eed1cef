# Constraints of one mode for the chip, with the clock arrival and port budgets as the built
# tree gives them, written flat so that they need none of our scripts

source [file dirname [info script]]/setup.tcl

# The wires come first, so that the budgets refer to the register that sign-off takes.
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_views {slow}
read_db $layout_dir/final.odb
read_spef $::env(HANDOFF_SPEF)
read_timing constraints/lewisia_zre.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_DIR)/lewisia_zre.$mode.sdc
