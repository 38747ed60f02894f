# ============================================================================
# eco_slew.tcl : slew at the banks' inputs, mended on the routed top
# ============================================================================

# The repair before this one buffers long wires only where cells may stand.
# A south bank's input is reached over the north bank or along the narrow
# lanes at the banks' edges, so its last 120 um or more have no room for a
# repeater. Where such a pin is over its slew limit or within the margin, its
# driver grows to a 16-finger buffer of its threshold voltage, or to the
# 24-finger one if it is one already, and the net is routed again from the
# global route up; a second pass takes the pins still within the margin, and
# a third moves a 24-finger driver that still misses over its pin.
# Sign-off reads these long wires slower than the flow's extraction: by 2
# to 4% in run T20, and by 15% at u_bank5/scan_in[3] in run V6 (0.2686 ns
# against 0.2333 ns, over its limit of 0.2675 ns), hence the margin of 15%.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# Pins of the banks within the margin of their slew limit or over it, as
# pin, limit and slew, from the worst rows of the slew check. A row that
# does not read as one stops the stage.
set margin 0.15
proc near_limit {margin} {
  with_output_to_variable text { report_check_types -max_slew -max_count 100000 }
  set found {}
  set rows 0
  foreach line [split $text "\n"] {
    if {![regexp {\((MET|VIOLATED)\)} $line]} continue
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((MET|VIOLATED)\)\s*$} \
            $line -> pin limit slew]} {
      error "eco_slew: unread line in the slew report: $line"
    }
    incr rows
    if {$slew <= (1.0 - $margin) * $limit} continue
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    if {![[$inst getMaster] isBlock]} continue
    lappend found [list $pin $limit $slew]
  }
  if {$rows == 0} { error "eco_slew: the slew check listed no pin" }
  return $found
}

set block [ord::get_db_block]
set first [near_limit $margin]
puts "eco_slew: [llength $first] bank pin(s) within [expr {round($margin * 100)}]% of the slew limit or over it"
set treated {}

# ---- Drivers and nets, then route again -------------------------------------
proc mend {items} {
  set block [ord::get_db_block]
  set nets {}
  set resized {}
  set moved {}
  foreach item $items {
    lassign $item pin limit slew
    puts "eco_slew: $pin slew $slew, limit $limit"
    set net [get_nets -of_objects [get_pins $pin]]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { error "eco_slew: [get_full_name $net] has [llength $drivers] drivers" }
    set inst [$block findInst [get_full_name [get_cells -of_objects $drivers]]]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> size vt]} {
      set stronger [expr {$size < 16 ? "BUFx16f_ASAP7_75t_$vt" : "BUFx24_ASAP7_75t_$vt"}]
      if {$master ne $stronger && [lsearch $resized [$inst getName]] < 0} {
        lappend resized [$inst getName] $master $stronger
      } elseif {$master eq $stronger && [llength [get_pins -of_objects $net]] == 2} {
        # A 24-finger driver that still misses drives its pin alone: it moves
        # over the pin's column, which leaves only the wire across the banks
        # without a repeater.
        set pin_x [lindex [[$block findITerm $pin] getAvgXY] 1]
        lappend moved [$inst getName] $pin_x
      }
    }
    lappend nets [get_full_name $net]
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] == 0} return

  global_route -start_incremental
  remove_fillers
  foreach {name from to} $resized {
    puts "eco_slew: $name $from -> $to"
    replace_cell $name $to
  }
  foreach {name pin_x} $moved {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set to_x [expr {$pin_x - $width / 2}]
    puts "eco_slew: $name moves from x [ord::dbu_to_microns $x] to [ord::dbu_to_microns $to_x]"
    $inst setLocation $to_x $y
  }
  detailed_placement
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_slew_route.rpt
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

set items $first
for {set pass 1} {$pass <= 3 && [llength $items] > 0} {incr pass} {
  puts "eco_slew: pass $pass, [llength $items] pin(s)"
  foreach item $items { lappend treated [lindex $item 0] }
  mend $items
  set items [near_limit $margin]
}

# ---- Check -----------------------------------------------------------------
set after [near_limit $margin]
with_output_to_variable summary {
  puts "bank pins within [expr {round($margin * 100)}]% of the slew limit or over it, before: [llength $first], after: [llength $after]"
  foreach item $first {
    lassign $item pin limit slew
    set now [get_property [get_pins $pin] slew_max]
    puts [format "%-28s limit %7.2f  before %7.2f  after %7.2f" $pin $limit $slew $now]
  }
  foreach item $after { puts "still near or over: $item" }
  report_check_types -max_slew -violators
  report_wns -max
  report_tns -max
  report_worst_slack -min
}
puts $summary
set summary_file [open $::env(REPORTS_DIR)/eco_slew_summary.rpt w]
puts $summary_file $summary
close $summary_file

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
