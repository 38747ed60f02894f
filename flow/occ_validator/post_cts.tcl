# ============================================================================
# post_cts.tcl : constraints again, repair and tree reports
# ============================================================================

set reports $::env(REPORTS_DIR)

# ---- Constraints against the built tree ------------------------------------
# The port delays count from the mean arrival at the registers, which only
# the built tree gives, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $reports/cts_skew_built.rpt
report_clock_skew -include_internal_latency > $reports/cts_skew_built_internal.rpt

# ---- Repair ----------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---- Reports ---------------------------------------------------------------
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew -include_internal_latency > $reports/cts_skew_internal.rpt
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
