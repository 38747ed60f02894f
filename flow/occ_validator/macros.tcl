# ============================================================================
# macros.tcl : bank placement in two rows of four
# ============================================================================

source $::env(OCC_FLOW_DIR)/plan.tcl

set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "occ_bank"} continue
  $inst getName
}]]
set expected [lmap bank {0 1 2 3 4 5 6 7} { string cat u_bank $bank }]
if {$banks ne $expected} {
  error "bank instances are {$banks}, the plan places {$expected}"
}

# ---- Place -----------------------------------------------------------------
foreach bank {0 1 2 3 4 5 6 7} {
  lassign [::plan::bank_origin $bank] x y
  place_macro -macro_name u_bank$bank -location [list $x $y] -orientation R0 -exact
}

# ---- Rows ------------------------------------------------------------------
# The channels carry wires and no cells. The south banks' ports are reached
# on M7 over the north banks, and buffers that would sit over a bank were
# otherwise legalized into the channels beside it, which then ran short of
# vertical tracks. So the rows across the bank array are cut back to the west
# margin before the taps go in, and only the strip, the west margin and the
# south margin hold cells.
set array_bottom [ord::microns_to_dbu $::plan::south_margin]
set array_top    [ord::microns_to_dbu $::plan::strip_y]
set array_west   [ord::microns_to_dbu $::plan::array_x]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $array_bottom || [$box yMax] > $array_top} continue
  set site   [$row getSite]
  set name   [$row getName]
  set orient [$row getOrient]
  set sites  [expr {($array_west - [$box xMin]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
}
