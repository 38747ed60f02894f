# ============================================================================
# eco.tcl : timing and limit repair on a routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# ---- Repair ----------------------------------------------------------------
# Fillers leave no room for new and larger cells, so they come out first and
# go back after the repair. Each round routes and extracts again, and a
# round that makes timing worse is undone.
set reports $::env(REPORTS_DIR)
set extract_args [list -ext_model_file $::env(RCX_RULES)]
set cells_before [llength [get_cells *]]

remove_fillers
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -more_rounds -all_gains -extract_args $extract_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---- Check -----------------------------------------------------------------
detailed_route -check_only -output_drc $reports/eco_route_check.rpt
extract_parasitics {*}$extract_args

with_output_to_variable summary {
  report_wns -max
  report_tns -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout
  report_design_area
}
puts $summary
set summary_file [open $reports/eco_summary.rpt w]
puts $summary_file $summary
puts $summary_file "cells before [expr {$cells_before}], after [llength [get_cells *]]"
close $summary_file

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
