# ============================================================================
# tapcell.tcl : well taps and end caps of the bank
# ============================================================================

# Taps every 25 um keep each cell within 12.5 um of one along its row,
# well inside the kit's 30 um.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
