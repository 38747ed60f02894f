# ============================================================================
# abstract.tcl : top views for chip integration, one corner a session
# ============================================================================

# VIEW_CORNER names the corner, VIEW_LIBS its libraries (the banks' view of
# that corner among them), VIEW_ODB the routed top, VIEW_SPEF its extracted
# wires and VIEW_SDC its constraints without driving cells. VIEW_LEF, if
# set, also gets the abstract.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ---- Views -----------------------------------------------------------------
write_timing_model -library_name occ_validator_$::env(VIEW_CORNER) -cell_name occ_validator \
  $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
