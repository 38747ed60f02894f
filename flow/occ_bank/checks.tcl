# ============================================================================
# checks.tcl : placed bank checks, reports and DEF
# ============================================================================

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set faults  {}

# ---- Constraints -----------------------------------------------------------
with_output_to_variable setup_check {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
}
if {[string trim $setup_check] ne ""} {
  puts $setup_check
  lappend faults "constraints: check_setup reports gaps"
}

# ---- Macros ----------------------------------------------------------------
# Every macro is fixed, inside the core, on a site and a row, and clear of
# the others.
set core      [$block getCoreArea]
set site      [[lindex [$block getRows] 0] getSite]
set site_w    [$site getWidth]
set row_h     [$site getHeight]
set macros    {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_w || ([$box yMin] - [$core yMin]) % $row_h} {
    lappend faults "macro $name is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# ---- Cells -----------------------------------------------------------------
set placement_faults [check_placement -verbose -report_file_name $reports/placed_legality.rpt]
if {[string is integer -strict $placement_faults] && $placement_faults > 0} {
  lappend faults "placement: $placement_faults cells are not legal"
}

# ---- Supplies --------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/placed_grid_$net.rpt} message]} {
    lappend faults "supply: $net grid is not whole ($message)"
  }
}

# ---- Scan chains -----------------------------------------------------------
# Each chain is traced from scan_in[k] to scan_out[k] through buffers and
# inverters, and together the chains hold every scan flop.
proc shift_targets {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$depth < 8 && [regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[shift_targets [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net  [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set targets [shift_targets $net 0]
    if {[llength $targets] != 1} {
      lappend faults "scan: chain $chain forks or breaks after $chained flops"
      break
    }
    lassign [lindex $targets 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend faults "scan: chain $chain ends at $target"
      }
      break
    }
    incr chained
    set net [[$target findITerm QN] getNet]
  }
}
if {$chained != $scan_flops} {
  lappend faults "scan: the chains hold $chained of $scan_flops scan flops"
}
puts "scan: $chained scan flops in $::env(SCAN_CHAINS) chains"

# ---- Reports ---------------------------------------------------------------
report_checks -path_delay max -scenes slow -group_path_count 20 \
  -fields {slew capacitance fanout} -format full_clock_expanded \
  > $reports/placed_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 500 -format end \
  > $reports/placed_setup_ends.rpt
with_output_to_variable summary {
  report_wns -max
  report_tns -max
  report_design_area
}
puts $summary
set summary_file [open $reports/placed_summary.rpt w]
puts $summary_file $summary
close $summary_file

write_def $::env(RESULTS_DIR)/3_place.def

# ---- Verdict ---------------------------------------------------------------
if {[llength $faults]} {
  foreach fault $faults {
    puts "placed bank: $fault"
  }
  error "placed bank: [llength $faults] checks failed"
}
