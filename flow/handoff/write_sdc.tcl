# ============================================================================
# write_sdc.tcl : self-contained constraints of one mode
# ============================================================================

source [file dirname [info script]]/load.tcl

# ---- Constraints -----------------------------------------------------------
# The project's SDC is read as sign-off reads it: mode variable set, tree
# built, so that every port budget counts from a register's clock pin.
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_PROJECT_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)
