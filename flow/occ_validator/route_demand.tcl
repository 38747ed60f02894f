# ============================================================================
# route_demand.tcl : guides of the top's global route, per layer
# ============================================================================

read_db $::env(RESULTS_DIR)/5_1_grt.odb

# One line per guide box: layer, then its corners in um.
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDefUnits]}]
set out [open $::env(REPORTS_DIR)/5_route_guides.txt w]
set boxes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f" [[$guide getLayer] getName] \
      [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
      [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
    incr boxes
  }
}
close $out
puts "route demand: $boxes guide boxes written"
if {$boxes == 0} {
  error "route demand: the routed database holds no guides"
}
