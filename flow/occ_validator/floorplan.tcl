# ============================================================================
# floorplan.tcl : die and core area from the bank plan
# ============================================================================

source $::env(OCC_FLOW_DIR)/plan.tcl

# The stock floorplan step resizes for timing, and the cell bars would
# otherwise come only with the placement steps.
set_dont_use $::env(DONT_USE_CELLS)

# The core fills the die, since the grid has no ring and the pins sit on the
# die edge. The stock floorplan step reads both areas after this hook.
set ::env(DIE_AREA)  [list 0 0 $::plan::die_width $::plan::die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)

puts [format "die %.3f x %.3f um, strip %.3f um (least %.3f), west margin %.3f um, channels %.3f and %.3f um" \
  $::plan::die_width $::plan::die_height $::plan::strip_height $::plan::strip_least \
  $::plan::west_margin $::plan::column_channel $::plan::row_channel]
