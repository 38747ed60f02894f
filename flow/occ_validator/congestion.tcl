# ============================================================================
# congestion.tcl : trial global route of the placed top
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# The trial keeps going past overflow, so that the map shows where the strip
# runs short instead of stopping at the first blocked tile.
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt
