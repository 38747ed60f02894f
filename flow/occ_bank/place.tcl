# ============================================================================
# place.tcl : scan chains after global placement
# ============================================================================

# The chains are ordered by the places that the timing-driven placement has
# just given the flops, so that each shift wire is short.
source [file join [file dirname $::env(DESIGN_DIR)] scan scan_stitch.tcl]
