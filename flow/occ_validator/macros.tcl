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
# vertical tracks. Rows in the west margin beside the array drew the drivers
# of bank 1 in the same way, and their wires then crowded into the mouth of
# the channel between the rows. So no row crosses the height of the bank
# array, and only the strip and the south margin hold cells.
set array_bottom [ord::microns_to_dbu $::plan::south_margin]
set array_top    [ord::microns_to_dbu $::plan::strip_y]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $array_bottom || [$box yMax] > $array_top} continue
  odb::dbRow_destroy $row
}
