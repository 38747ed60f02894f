# ============================================================================
# final.tcl : routed top timing, one SPEF reading a corner
# ============================================================================

# The stock report reads the SPEF once for all corners, which leaves the
# fast corner's hold a few ps off. Each corner reads it here on its own.
set reports $::env(REPORTS_DIR)
set spef    $::env(RESULTS_DIR)/6_final.spef

foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# ---- Reports ---------------------------------------------------------------
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 \
    -fields {slew capacitance fanout} -format full_clock_expanded \
    > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 \
    -format full_clock_expanded > $reports/final_hold_$corner.rpt
}
report_clock_skew > $reports/final_skew.rpt
report_clock_skew -include_internal_latency > $reports/final_skew_internal.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/final_limits.rpt

with_output_to_variable summary {
  report_wns -max
  report_tns -max
  report_worst_slack -min
  report_design_area
}
puts $summary
set summary_file [open $reports/final_summary.rpt w]
puts $summary_file $summary
close $summary_file
