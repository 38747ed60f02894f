# ============================================================================
# abstract.tcl : bank views for the top, one corner a session
# ============================================================================

# VIEW_CORNER names the corner, VIEW_LIBS its libraries, VIEW_ODB the bank
# and VIEW_SDC its constraints without driving cells. VIEW_SPEF, if set,
# gives the extracted wires of a routed bank. VIEW_LEF, if set, also gets
# the abstract.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ---- Wires and clock -------------------------------------------------------
# Behind the tree the model carries the bank's own clock latency, which the
# top's tree is balanced against. A source latency would count into every
# arc, so it is zero.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# ---- Views -----------------------------------------------------------------
write_timing_model -library_name occ_bank_$::env(VIEW_CORNER) -cell_name occ_bank \
  $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
