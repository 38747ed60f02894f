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
# of bank 1 in the same way. So no row crosses the height of the bank
# array: the strip holds the cells, and the south margin its ties alone.
set array_bottom [ord::microns_to_dbu $::plan::south_margin]
set strip_bottom [ord::microns_to_dbu $::plan::strip_y]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $array_bottom || [$box yMin] >= $strip_bottom} continue
  odb::dbRow_destroy $row
}

# ---- South margin ----------------------------------------------------------
# The south banks' drain inputs (sin_*) face the die's south edge and are
# tied low. Fed from the strip, their nets ran 300 um and broke the slew
# limit. Each group of eight pins gets a tie cell of its own under it, kept
# from the repairs, which would otherwise merge the ties into the strip. The
# margin is an exclusive region that holds these ties and its taps alone,
# since its rows otherwise drew the repair buffers of every net from a south
# bank, whose pins lie nearer to the margin than to the strip.
set margin_region [odb::dbRegion_create $block south_margin]
$margin_region setRegionType EXCLUSIVE
odb::dbBox_create $margin_region 0 0 [ord::microns_to_dbu $::plan::die_width] $array_bottom
set ::plan::margin_group [odb::dbGroup_create $margin_region south_margin]

set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set ties 0
foreach bank {1 3 5 7} {
  set inst [$block findInst u_bank$bank]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![string match sin_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $iterm]
  }
  set pins [lsort -integer -index 0 $pins]
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set tie [odb::dbInst_create $block $tie_master tie_south_${bank}_$ties]
    set net [odb::dbNet_create $block tie_south_${bank}_${ties}_low]
    [$tie findITerm L] connect $net
    foreach entry [lrange $pins $first [expr {$first + 7}]] {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $net
    }
    $tie setLocation [lindex $pins $first 0] 0
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    $::plan::margin_group addInst $tie
    incr ties
  }
}
utl::info FLW 922 "south margin: $ties ties for the south banks' drain inputs"

# ---- Unread outputs ----------------------------------------------------------
# The south banks' outputs on their south edge have no reader. Their nets
# are taken off the pins, since the repairs otherwise buffered the wire
# that a net with no load still got from the router.
set unread 0
foreach bank {1 3 5 7} {
  foreach iterm [[$block findInst u_bank$bank] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
    $iterm disconnect
    odb::dbNet_destroy $net
    incr unread
  }
}
utl::info FLW 923 "south banks: $unread unread outputs taken off their nets"

# ---- Pin mouths ------------------------------------------------------------
# The north banks' pins meet the strip along its south edge, where their
# wires turn east and west on M4 and M6. Cells packed there take the
# horizontal tracks that those wires need, so global placement keeps the
# lowest band of the strip free. The band is soft, since the taps in it are
# fixed and legalization may still put a cell there.
set mouth_height 20.0
create_blockage -region [list 0 $::plan::strip_y $::plan::die_width [expr {$::plan::strip_y + $mouth_height}]] \
  -soft
