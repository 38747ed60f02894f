# ============================================================================
# placed_report.tcl : slow corner timing and DEF of the placed top
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

write_def $::env(TOP_PLACED)

# ---- Timing ----------------------------------------------------------------
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_placed_timing.rpt

report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $report

foreach {from to} {
  {treq_valid treq_data[*] trsp_ready}       {}
  {}                                         {treq_ready trsp_valid trsp_data[*]}
  {mrd_valid mrd_data[*] mwr_ready mrq_ready} {}
  {}                                         {mrd_ready mwr_valid mwr_data[*] mrq_valid mrq_addr[*] mrq_tag[*]}
} {
  set ends {}
  if {$from ne ""} { lappend ends -from [get_ports $from] }
  if {$to ne ""}   { lappend ends -to [get_ports $to] }
  report_checks -path_delay max {*}$ends -digits 1 >> $report
}

# ---- Cells -----------------------------------------------------------------
report_cell_usage >> $report

# ---- Strip demand ----------------------------------------------------------
# Signal nets that reach the strip and span each vertical cut through it,
# from the bounding boxes of their placed pins. The busiest cut is what the
# strip height was planned for.
source $::env(OCC_FLOW_DIR)/plan.tcl
set strip_bottom [ord::microns_to_dbu $::plan::strip_y]
set events {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set top 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    set top [expr {max($top, [$box yMax])}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    set top [expr {max($top, [$box yMax])}]
  }
  if {[llength $xs] < 2 || $top < $strip_bottom} continue
  lappend events [list [tcl::mathfunc::min {*}$xs] 1] [list [tcl::mathfunc::max {*}$xs] -1]
}
set crossing 0
set busiest 0
set busiest_x 0
foreach event [lsort -integer -index 0 $events] {
  incr crossing [lindex $event 1]
  if {$crossing > $busiest} {
    set busiest $crossing
    set busiest_x [lindex $event 0]
  }
}
set capacity [expr {$::plan::strip_height * $::plan::tracks_per_um}]
set summary [format "strip: busiest cut at x = %.1f um, %d nets across, %.0f usable tracks in %.2f um (%.0f%%)" \
  [ord::dbu_to_microns $busiest_x] $busiest $capacity $::plan::strip_height [expr {100.0 * $busiest / $capacity}]]
puts $summary
set channel [open $report a]
puts $channel "\n$summary"
close $channel
