# ============================================================================
# place.tcl : setup repair of the placed top
# ============================================================================

# The stock placement step repairs only slew and load, which leaves the
# strip's long wires on chains of slew buffers. Setup is repaired here, with
# ideal clocks, so that placed timing judges the floorplan and not the
# missing repair. Hold waits for the clock tree.
# The cell bars live in the session, not in the database, and this step
# sets none of its own.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
check_placement
estimate_parasitics -placement
