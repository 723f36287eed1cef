# Constraints of one mode for the chip, with the clock arrival and port budgets as the built
# tree gives them, written flat so that they need none of our scripts

source [file dirname [info script]]/setup.tcl

set mode $::env(HANDOFF_MODE)
load_clocked_stage final {slow} $::env(SDC_STEM).$mode.sdc $::env(HANDOFF_SPEF)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_DIR)/lewisia_zre.$mode.sdc
