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
# of bank 1 in the same way. Rows in the south margin drew the repair
# buffers of every net from a south bank, since these pins lie nearer to
# the margin than to the strip, and the margin overflowed. So only the strip
# holds cells.
set strip_bottom [ord::microns_to_dbu $::plan::strip_y]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $strip_bottom} continue
  odb::dbRow_destroy $row
}

# ---- Pin mouths ------------------------------------------------------------
# The north banks' pins meet the strip along its south edge, where their
# wires turn east and west on M4 and M6. Cells packed there take the
# horizontal tracks that those wires need, so global placement keeps the
# lowest band of the strip free. The band is soft, since the taps in it are
# fixed and legalization may still put a cell there.
set mouth_height 20.0
create_blockage -region [list 0 $::plan::strip_y $::plan::die_width [expr {$::plan::strip_y + $mouth_height}]] \
  -soft
