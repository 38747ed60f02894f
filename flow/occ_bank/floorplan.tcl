# ============================================================================
# floorplan.tcl : after the outline, before the macros
# ============================================================================

source [file join [file dirname $::env(DESIGN_DIR)] scan scan_replace.tcl]
