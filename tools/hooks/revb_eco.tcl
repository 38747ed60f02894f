# ============================================================================
# revb_eco.tcl : revision B timing ECO on a level's routed database
# ============================================================================

# Runs in the stock flow's session (make run RUN_SCRIPT=...) of the level's
# revb variant. Its results folder holds the revision A database after the
# repair on the routes (5_route_reva.odb, 5_route_reva.sdc); the ECO writes
# 5_route.odb and 5_route.sdc there, which the stock final step then takes.
#
# The requirements freeze logic, floorplan, macros, pins and clock tree, and
# allow sizing, threshold-voltage swaps, buffering and moves on at most 4% of
# the level's instances. So:
#   - every clock net and every cell that drives one is dont_touch;
#   - the repair rebuilds no logic, swaps no pins, clones no gates, copies
#     no register and leaves the clock tree alone (no last-gasp step, no
#     register clock moves);
#   - instances that are added or removed, and those whose master, place or
#     pin connections changed, are counted against the start database and
#     written to revb_touched.rpt, with the pin swaps among them.
# ECO_SDC names the revision B functional constraints.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_reva.odb 5_route_reva.sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set extract_args [list -ext_model_file $::env(RCX_RULES)]

# ---- Start state -----------------------------------------------------------
# Name, master, place and signal pin connections of every instance that is
# not a filler, so that the touched count leaves the fillers out, which come
# out and go back.
proc revb_is_filler {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

# Pin name and net name of each signal pin, sorted by pin name, since a
# resized cell's master may list its pins in another order.
proc revb_connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins [list [$mterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
  }
  return [concat {*}[lsort -index 0 $pins]]
}

set ::revb_start [dict create]
foreach inst [$block getInsts] {
  if {[revb_is_filler $inst]} {
    continue
  }
  set location [$inst getLocation]
  dict set ::revb_start [$inst getName] \
    [list [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] \
       [revb_connections $inst]]
}

# ---- Clock tree frozen -----------------------------------------------------
set clock_nets 0
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 1
        incr clock_cells
      }
    }
  }
}
utl::info FLW 921 "revision B: $clock_nets clock nets and $clock_cells clock cells held"

report_worst_slack -max
report_worst_slack -min

# ---- Repair ----------------------------------------------------------------
# Hold does not depend on the period, and revision A left it met with its
# margin. A hold margin just under zero repairs only ends that the ECO
# breaks: with revision A's margin of 8 ps the repair also pads every end
# that meets hold narrowly (1,003 buffers in the bank's first trial, 3% of
# its instances), which the ECO's budget of 4% cannot carry.
set repair_args [list -skip_remap -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
  -copy_registers off]
remove_fillers
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin -0.001 \
  -more_rounds -extract_args $extract_args -repair_args $repair_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---- Check -----------------------------------------------------------------
detailed_route -check_only -output_drc $reports/revb_route_check.rpt
extract_parasitics {*}$extract_args

# An instance counts once however many of its master, place and pins
# changed. Pins that carry the same nets in another order are a pin swap.
set added 0
set resized 0
set moved 0
set rewired 0
set swapped 0
set kept 0
set seen [dict create]
foreach inst [$block getInsts] {
  if {[revb_is_filler $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $::revb_start $name]} {
    incr added
    continue
  }
  dict set seen $name 1
  lassign [dict get $::revb_start $name] master x y pins
  set location [$inst getLocation]
  set touched 0
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    set touched 1
  }
  if {[lindex $location 0] != $x || [lindex $location 1] != $y} {
    incr moved
    set touched 1
  }
  set now [revb_connections $inst]
  if {$now ne $pins} {
    incr rewired
    set touched 1
    set nets_before [lsort [lmap {pin net} $pins {set net}]]
    set nets_now [lsort [lmap {pin net} $now {set net}]]
    if {[[$inst getMaster] getName] eq $master && $nets_now eq $nets_before} {
      incr swapped
    }
  }
  if {!$touched} {
    incr kept
  }
}
set removed [expr {[dict size $::revb_start] - [dict size $seen]}]
set start_count [dict size $::revb_start]
set touched_count [expr {$added + $removed + ($start_count - $removed - $kept)}]
set share [expr {100.0 * $touched_count / $start_count}]

with_output_to_variable summary {
  report_wns -max
  report_tns -max
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout
  report_design_area
}
puts $summary
set summary_file [open $reports/revb_summary.rpt w]
puts $summary_file $summary
close $summary_file

set touched_file [open $reports/revb_touched.rpt w]
puts $touched_file "instances at the start (no fillers) $start_count"
puts $touched_file "added $added"
puts $touched_file "removed $removed"
puts $touched_file "resized $resized"
puts $touched_file "moved $moved"
puts $touched_file "pins rewired $rewired"
puts $touched_file "pins swapped $swapped"
puts $touched_file "touched $touched_count"
puts $touched_file [format "touched share %.2f %%" $share]
close $touched_file
utl::info FLW 922 [format "revision B: %d of %d instances touched (%.2f%%)" \
  $touched_count $start_count $share]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
