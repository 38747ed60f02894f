# ============================================================================
# detail_route.tcl : bank wiring check after detailed routing
# ============================================================================

set reports $::env(REPORTS_DIR)

# ---- Wiring ----------------------------------------------------------------
detailed_route -check_only -output_drc $reports/route_check.rpt
