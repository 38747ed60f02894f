# ============================================================================
# pins.tcl : bank pin plan on the north and south edges
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]

# ---- Port lists ------------------------------------------------------------
set bits_of {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $port -> bus index]} {
    dict lappend bits_of $bus [list $index $port]
  } else {
    dict lappend bits_of $port [list 0 $port]
  }
}

# Ports of the named buses and single ports, each bus in ascending bit order
proc bank_ports {bits_of names} {
  set ports {}
  foreach name $names {
    if {![dict exists $bits_of $name]} {
      error "pin plan: the design has no port $name"
    }
    foreach bit [lsort -integer -index 0 [dict get $bits_of $name]] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# One pin for each entry, spread evenly from x_from to x_to, on M5 and M3
# by turns. An entry may be empty, which leaves its place free.
proc place_row {ports x_from x_to y} {
  set pitch [expr {($x_to - $x_from) / [llength $ports]}]
  set slot 0
  foreach port $ports {
    set x [expr {$x_from + ($slot + 0.5) * $pitch}]
    set layer [lindex {M5 M3} [expr {$slot % 2}]]
    if {$port ne ""} {
      place_pin -pin_name $port -layer $layer -location [list $x $y] \
        -force_to_die_boundary
    }
    incr slot
  }
}

# ---- North edge ------------------------------------------------------------
# Control, results and the spine lie west of the clock, the drain east of
# it. Corners keep 2 um free.
set middle [expr {($die_lx + $die_ux) / 2}]

place_pin -pin_name clk -layer M5 -location [list $middle $die_uy] \
  -force_to_die_boundary

set west [bank_ports $bits_of {
  rst_n bank_id scan_en test_mode scan_in scan_out
  dec_valid dec_commit dec_batch
  vote_valid vote_batch vote_mismatch vote_held
  res_valid res_kind res_batch res_line res_version res_held res_wait
  res_ticket rel_valid cr_op cr_lock cr_slot clr_busy
  op_valid op_kind op_batch op_last op_mask op_stripe op_line op_addr op_data
}]
place_row $west [expr {$die_lx + 2.0}] [expr {$middle - 0.5}] $die_uy

# ---- Drain, both edges -----------------------------------------------------
# Each drain output on the north edge has its partner on the south edge at
# the same place and layer, so that a south bank's drn_ wire runs straight
# across the channel into the sin_ pins of the bank above it.
set north {}
set south {}
foreach {drain partner} {
  drn_valid  sin_valid
  drn_batch  sin_batch
  drn_addr   sin_addr
  drn_data   sin_data
  drn_credit sin_credit
  acc_valid  sacc_valid
} {
  set drain_ports   [bank_ports $bits_of $drain]
  set partner_ports [bank_ports $bits_of $partner]
  if {[llength $drain_ports] != [llength $partner_ports]} {
    error "pin plan: $drain and $partner differ in width"
  }
  lappend north {*}$drain_ports
  lappend south {*}$partner_ports
}
foreach port [bank_ports $bits_of {drn_south acc_south}] {
  lappend north $port
  lappend south ""
}

set east_from [expr {$middle + 0.5}]
set east_to   [expr {$die_ux - 2.0}]
place_row $north $east_from $east_to $die_uy
place_row $south $east_from $east_to $die_ly

# ---- Every port placed -----------------------------------------------------
if {![all_pins_placed]} {
  error "pin plan: some ports have no place"
}
