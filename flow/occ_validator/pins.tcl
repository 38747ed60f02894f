# ============================================================================
# pins.tcl : north bus pins and west edge pins
# ============================================================================

source $::env(OCC_FLOW_DIR)/plan.tcl

# Pins of the groups in the order given, buses by name, bits ascending.
proc ::plan::ordered_pins {prefixes} {
  set pins {}
  foreach prefix $prefixes {
    set buses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string first $prefix $name] != 0} continue
      if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit]} continue
      if {$bit eq ""} { set bit 0 }
      dict lappend buses $bus [list $bit $name]
    }
    foreach bus [lsort [dict keys $buses]] {
      foreach entry [lsort -integer -index 0 [dict get $buses $bus]] { lappend pins [lindex $entry 1] }
    }
  }
  return $pins
}

# Spans along one edge that supply wires on the pin layers occupy near it.
proc ::plan::supply_spans {edge layers} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set reach [ord::microns_to_dbu 2.0]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} continue
        if {$edge eq "top" && [$box yMax] >= [$die yMax] - $reach} {
          lappend spans [list [$box xMin] [$box xMax]]
        } elseif {$edge eq "left" && [$box xMin] <= [$die xMin] + $reach} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $spans
}

# Places pins in order on alternating layers from begin towards end (um),
# one slot per step, skipping slots within clearance of a supply wire.
proc ::plan::place_row {pins edge layers begin end clearance} {
  set die   [[ord::get_db_block] getDieArea]
  set spans [::plan::supply_spans $edge $layers]
  set count [llength $pins]
  set step  [expr {($end - $begin) / $count}]
  set gap   [ord::microns_to_dbu $clearance]
  while 1 {
    set slots {}
    for {set index 0} {[llength $slots] < $count} {incr index} {
      set along [expr {$begin + ($index + 0.5) * $step}]
      if {($step > 0 && $along > $end) || ($step < 0 && $along < $end)} break
      set free 1
      set point [ord::microns_to_dbu $along]
      foreach span $spans {
        if {$point >= [lindex $span 0] - $gap && $point <= [lindex $span 1] + $gap} { set free 0; break }
      }
      if {$free} { lappend slots $along }
    }
    if {[llength $slots] == $count} break
    set step [expr {$step * 0.995}]
  }
  set index 0
  foreach pin $pins along $slots {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    incr index
    if {$edge eq "top"} {
      set location [list $along [ord::dbu_to_microns [$die yMax]]]
    } else {
      set location [list [ord::dbu_to_microns [$die xMin]] $along]
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
  }
  return $step
}

# ---- North edge ------------------------------------------------------------
set wide_pins [::plan::ordered_pins {treq_ trsp_ mrd_ mwr_ mrq_}]
set inset 2.0
set north_step [::plan::place_row $wide_pins top {M5 M7} $inset [expr {$::plan::die_width - $inset}] 0.2]
puts [format "north edge: %d pins, %.3f um apart" [llength $wide_pins] $north_step]

# ---- West edge -------------------------------------------------------------
# clk enters at the middle of the strip, where its trunk starts, with rst_n
# and the scan ports below it. The register port and its clock and reset take
# the strip's edge above, since no cell stands beside the bank array.
set strip_middle [expr {$::plan::strip_y + $::plan::strip_height / 2.0}]
set clock_pins   [concat {clk rst_n} [::plan::ordered_pins {scan_en test_mode scan_in scan_out}]]
::plan::place_row $clock_pins left {M4 M6} $strip_middle [expr {$strip_middle - 0.4 * [llength $clock_pins]}] 0.2

set register_pins [concat [::plan::ordered_pins {reg_req reg_write reg_addr reg_wdata}] \
                          {reg_clk reg_rst_n} [::plan::ordered_pins {reg_ack reg_rdata}]]
set register_top  [expr {$::plan::die_height - 1.0}]
::plan::place_row $register_pins left {M4 M6} $register_top \
                  [expr {max($strip_middle + 0.4, $register_top - 0.5 * [llength $register_pins])}] 0.2

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "pins without a place in the plan: $unplaced"
}

# ---- South margin taps -----------------------------------------------------
# The margin is an exclusive region, and its taps join the ties in it.
set margin_group [$block findGroup south_margin]
set margin_top   [ord::microns_to_dbu $::plan::south_margin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  if {[[$inst getBBox] yMax] > $margin_top} continue
  $margin_group addInst $inst
}
