# ============================================================================
# post_cts.tcl : memory clocks, constraints again and repair
# ============================================================================

set block [ord::get_db_block]

# ---- Leaves of the register tree -------------------------------------------
# Nets of the tree below a root net that drive at least one register or
# clock gate, with the place of their driver. Only buffers are followed,
# so every leaf has the root's polarity.
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        incr sinks
      }
    }
    if {$sinks} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne ""} {
        lassign [$driver getLocation] x y
        lappend leaves [list $net $x $y]
      }
    }
  }
  return $leaves
}

# ---- Memory clock pins -----------------------------------------------------
# Each memory gets a copy of the leaf buffer whose driver stands nearest to
# its clock pins, fed from the same net, so that it is clocked with the
# registers around it. A version memory's two clock pins load 50 fF, which
# on a shared leaf slowed the clock edge of its registers past 100 ps.
set memory_pins {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend memory_pins $inst_name [list $pin_name $root_name]
}

# The leaves are found before any copy is made, so that no copy is copied.
set leaves_of {}
foreach entry $::memory_clock_pins {
  set root_name [lindex $entry 2]
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [tree_leaves [$block findNet $root_name]]
  }
}

set copies 0
dict for {inst_name pins} $memory_pins {
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm [lindex $pins 0 0]]
  set root_name [lindex $pins 0 1]
  set box   [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of $root_name] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf under $root_name for $inst_name"
  }

  set leaf_driver ""
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_driver [$leaf_iterm getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]

  # The copy stands in front of the pin face, 2 um out from the macro.
  set macro_box [$inst getBBox]
  set step [ord::microns_to_dbu 2.0]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set copy_x [expr {[$macro_box xMax] + $step}]
  } else {
    set copy_x [expr {[$macro_box xMin] - $step}]
  }

  set copy [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_memory_$copies]
  set net  [odb::dbNet_create $block clknet_memory_$copies]
  $net setSigType CLOCK
  $copy setLocation $copy_x $pin_y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  utl::info FLW 912 "clock tree: $inst_name on [$copy getName], a copy of\
    [$leaf_driver getName] [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  incr copies
}
global_connect
detailed_placement

# ---- Constraints against the built tree ------------------------------------
# The port delays count from the mean arrival at the registers, which only
# the built tree gives, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---- Repair ----------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---- Reports ---------------------------------------------------------------
set reports $::env(REPORTS_DIR)
report_clock_skew > $reports/cts_skew.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 \
    -format full_clock_expanded > $reports/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 \
    -format full_clock_expanded > $reports/cts_hold_$corner.rpt
}
with_output_to_variable summary {
  report_wns -max
  report_tns -max
  report_worst_slack -min
  report_design_area
}
puts $summary
set summary_file [open $reports/cts_summary.rpt w]
puts $summary_file $summary
close $summary_file
