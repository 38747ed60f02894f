# ============================================================================
# plan.tcl : die, strip and bank grid from the bank outline
# ============================================================================

namespace eval ::plan {}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ---- Bank outline ----------------------------------------------------------
set bank_master [[ord::get_db] findMaster occ_bank]
if {$bank_master eq "NULL"} {
  error "occ_bank has no LEF in this run"
}
set ::plan::bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set ::plan::bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# ---- Grids -----------------------------------------------------------------
# Bank origins sit on 1.728 um in x, the least common multiple of the site
# width (54 nm) and the vertical layers' pitches (36, 48 and 64 nm), so that
# the bank's pin tracks coincide with the top's. Rows set the grid in y.
set ::plan::x_grid 1.728
# Later stages no longer see PLACE_SITE, and take the site from the rows.
if {[info exists ::env(PLACE_SITE)]} {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} { set ::plan::y_grid [ord::dbu_to_microns [$site getHeight]] }
  }
} else {
  set ::plan::y_grid [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
}

proc ::plan::snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc ::plan::snap_up   {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# ---- Strip height from the routing demand ----------------------------------
# The busiest cut of the placed top, near the middle of the strip, is
# crossed by 3,182 east-west nets: the drain data of the two west columns on
# its way to the mwr_ pins, the spine from the ingress, and the response.
# The first plan reckoned 2,100, and its strip overflowed. M2 keeps half of
# its tracks for cell pins and rails, and M4 and M6 lose a quarter to vias
# and blockages.
set ::plan::strip_wires 3182
set ::plan::strip_use   0.70
set ::plan::track_share {M2 0.50 M4 0.75 M6 0.75}

set ::plan::tracks_per_um 0.0
dict for {layer share} $::plan::track_share {
  set pitch [ord::dbu_to_microns [[$tech findLayer $layer] getPitchY]]
  set ::plan::tracks_per_um [expr {$::plan::tracks_per_um + $share / $pitch}]
}
set ::plan::strip_least [expr {$::plan::strip_wires / ($::plan::strip_use * $::plan::tracks_per_um)}]

# ---- Bank array ------------------------------------------------------------
set ::plan::channel_most 12.0
set ::plan::west_least   40.0
set ::plan::columns      4

# The south banks' drain inputs face the die's south edge and are tied off
# by the top. A margin of a few rows, with no cells, gives their wires room
# to reach the pins.
set ::plan::south_margin [expr {8 * $::plan::y_grid}]

set ::plan::column_pitch [::plan::snap_down [expr {$::plan::bank_width + $::plan::channel_most}] $::plan::x_grid]
set ::plan::row_pitch    [::plan::snap_down [expr {$::plan::bank_height + $::plan::channel_most}] $::plan::y_grid]
set ::plan::array_width  [expr {($::plan::columns - 1) * $::plan::column_pitch + $::plan::bank_width}]
set ::plan::array_height [expr {$::plan::south_margin + $::plan::row_pitch + $::plan::bank_height}]

# ---- Die -------------------------------------------------------------------
# The die is twice as wide as tall. Whichever of the strip and the west
# margin binds sets the height, and the other takes the slack.
set height_for_strip [expr {$::plan::array_height + $::plan::strip_least}]
set height_for_west  [expr {([::plan::snap_up $::plan::west_least $::plan::x_grid] + $::plan::array_width) / 2.0}]
set ::plan::die_height [::plan::snap_up [expr {max($height_for_strip, $height_for_west)}] $::plan::y_grid]
set ::plan::die_width  [expr {2.0 * $::plan::die_height}]

set ::plan::array_x [::plan::snap_down [expr {$::plan::die_width - $::plan::array_width}] $::plan::x_grid]
set ::plan::strip_y [::plan::snap_up $::plan::array_height $::plan::y_grid]
set ::plan::strip_height [expr {$::plan::die_height - $::plan::strip_y}]
set ::plan::west_margin  $::plan::array_x
set ::plan::column_channel [expr {$::plan::column_pitch - $::plan::bank_width}]
set ::plan::row_channel    [expr {$::plan::row_pitch - $::plan::bank_height}]

# Bank b stands in column b/2 and row b%2, row 0 being the north row.
proc ::plan::bank_origin {bank} {
  set column [expr {$bank / 2}]
  set row    [expr {$bank % 2}]
  list [expr {$::plan::array_x + $column * $::plan::column_pitch}] \
       [expr {$::plan::south_margin + (1 - $row) * $::plan::row_pitch}]
}
