# ============================================================================
# global_route.tcl : top timing and congestion after global routing
# ============================================================================

set reports $::env(REPORTS_DIR)

# ---- Timing on global routes -----------------------------------------------
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 \
    -format full_clock_expanded > $reports/grt_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 \
    -format full_clock_expanded > $reports/grt_hold_$corner.rpt
}
report_clock_skew > $reports/grt_skew.rpt

with_output_to_variable summary {
  report_wns -max
  report_tns -max
  report_worst_slack -min
  report_design_area
}
puts $summary
set summary_file [open $reports/grt_summary.rpt w]
puts $summary_file $summary
close $summary_file
