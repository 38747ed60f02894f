# ============================================================================
# macros.tcl : version and staging memory placement of the bank
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# Macro origins sit on a site in x, and in y on a multiple of 2.16 um, where
# the rows (0.27 um from 1.08 um) and the M4 tracks under the memories' pins
# (0.048 um) meet.
set site_width 0.054
set origin_step_y 2.16

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "macro plan: no instance of $master"
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc place_memory {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ---- Version table ---------------------------------------------------------
# Two columns of two at the west edge. The west column is mirrored, so the
# pins of both columns (left edge, M4) face the channel between them, where
# the hold buffers of their inputs go.
set version  [macros_of $block fakeregfile_128x64]
set master   [[lindex $version 0] getMaster]
set version_w [ord::dbu_to_microns [$master getWidth]]
set version_h [ord::dbu_to_microns [$master getHeight]]

set channel 10.8

set column_y [snap [expr {($core_ly + $core_uy) / 2 - $version_h}] $origin_step_y]
set upper_y  [snap_up [expr {$column_y + $version_h}] $origin_step_y]
set west_x   $core_lx
set east_x   [expr {$west_x + [snap [expr {$version_w + $channel}] $site_width]}]

place_memory [lindex $version 0] $west_x $column_y MY
place_memory [lindex $version 1] $west_x $upper_y MY
place_memory [lindex $version 2] $east_x $column_y R0
place_memory [lindex $version 3] $east_x $upper_y R0

# ---- Staging ---------------------------------------------------------------
# Stacked on the east edge, pins to the west, toward the lock table.
set staging   [macros_of $block fakeram7_64x256]
set master    [[lindex $staging 0] getMaster]
set staging_w [ord::dbu_to_microns [$master getWidth]]
set staging_h [ord::dbu_to_microns [$master getHeight]]

set staging_x [expr {$core_lx + floor(($core_ux - $staging_w - $core_lx) / $site_width) * $site_width}]
set staging_y [snap [expr {($core_ly + $core_uy) / 2 - $staging_h}] $origin_step_y]
set staging_upper_y [snap_up [expr {$staging_y + $staging_h}] $origin_step_y]

place_memory [lindex $staging 0] $staging_x $staging_y R0
place_memory [lindex $staging 1] $staging_x $staging_upper_y R0

# ---- Room for hold buffers -------------------------------------------------
# Soft blockages keep global placement out of the pin channel and of a strip
# in front of the staging pins. Repair may still put buffers there.
set channel_lx [expr {$west_x + $version_w}]
create_blockage -soft -region [list $channel_lx $column_y $east_x \
  [expr {$upper_y + $version_h}]]

# The strip is twice the width that the staging buffers need. The lower
# memory's data runs north past the upper one's face, and with a narrower
# strip the drain's flops packed in beside it and global routing overflowed.
set strip 8.64
create_blockage -soft -region [list [expr {$staging_x - $strip}] $staging_y \
  $staging_x [expr {$staging_upper_y + $staging_h}]]
