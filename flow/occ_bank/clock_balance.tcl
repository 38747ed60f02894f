# ============================================================================
# clock_balance.tcl : bank clock tree evened out on the routed database
# ============================================================================

# Two passes, each a session of the stock flow (make run RUN_SCRIPT=...),
# with BALANCE_PASS set to copies or sizes. BALANCE_IN and BALANCE_OUT name
# the databases in the results folder.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BALANCE_IN).odb $::env(BALANCE_IN).sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set reports $::env(REPORTS_DIR)
set extract_args [list -ext_model_file $::env(RCX_RULES)]

# ---- Sizes -------------------------------------------------------------------
# Cells of the tree that sign-off's register skew of R5 found at its two
# ends, with the cell that each takes. The earliest registers sit behind
# the version gates of lock entries 15 and 17, the latest behind the
# version gates of entries 9, 10, 11 and 16, whose single buffers drive 32
# flops each.
set sizes {
  clkbuf_leaf_0_u_lock_table__02039_              BUFx8_ASAP7_75t_R
  clkbuf_leaf_1_u_lock_table__02039_              BUFx8_ASAP7_75t_R
  clkbuf_leaf_0_u_lock_table__02041_              BUFx8_ASAP7_75t_R
  clkbuf_leaf_1_u_lock_table__02041_              BUFx8_ASAP7_75t_R
  clkbuf_0_u_lock_table__02040_                   BUFx16f_ASAP7_75t_R
  clkbuf_0_u_lock_table__02035_                   BUFx16f_ASAP7_75t_R
  clkbuf_0_u_lock_table__02033_                   BUFx16f_ASAP7_75t_R
  clkbuf_0_u_lock_table__02034_                   BUFx16f_ASAP7_75t_R
  u_lock_table.g_entry[15].u_version_gate.u_cell  ICGx1_ASAP7_75t_R
  u_lock_table.g_entry[16].u_version_gate.u_cell  ICGx3_ASAP7_75t_R
}

# ---- Edits -------------------------------------------------------------------
remove_fillers
global_route -start_incremental
set changed {}
set touched {}

switch $::env(BALANCE_PASS) {
  copies {
    # Each memory's clock copy goes beside the leaf buffer that feeds it, so
    # that the leaf net, shared with flops, loses the wire to the memory.
    foreach inst [$block getInsts] {
      if {![string match clkbuf_memory_* [$inst getName]]} continue
      set parent [[$inst findITerm A] getNet]
      set leaf_driver ""
      foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
      }
      lassign [$leaf_driver getLocation] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend changed $inst
      lappend touched $parent [[$inst findITerm Y] getNet]
    }
  }
  sizes {
    foreach {name cell} $sizes {
      set inst   [$block findInst $name]
      set master [$db findMaster $cell]
      if {$inst eq "NULL" || $master eq "NULL"} {
        error "clock balance: no instance $name or cell $cell"
      }
      $inst swapMaster $master
      lappend changed $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend touched $net
        }
      }
    }
  }
  default {
    error "clock balance: BALANCE_PASS must be copies or sizes"
  }
}
puts "clock balance: [llength $changed] cells changed in pass $::env(BALANCE_PASS)"

# Only the changed cells may move in legalisation.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

foreach net [lsort -unique $touched] {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---- Check -------------------------------------------------------------------
detailed_route -check_only -output_drc $reports/clock_balance_$::env(BALANCE_PASS)_drc.rpt
extract_parasitics -for_timing {*}$extract_args
with_output_to_variable summary {
  report_wns -max
  report_tns -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout
}
puts $summary
set summary_file [open $reports/clock_balance_$::env(BALANCE_PASS).rpt w]
puts $summary_file $summary
close $summary_file

orfs_write_db $::env(RESULTS_DIR)/$::env(BALANCE_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(BALANCE_OUT).sdc
