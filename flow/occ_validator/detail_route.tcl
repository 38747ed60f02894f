# ============================================================================
# detail_route.tcl : top wiring check after detailed routing
# ============================================================================

detailed_route -check_only -output_drc $::env(REPORTS_DIR)/route_check.rpt
