# ============================================================================
# added_cells.tcl : cell lists and timing dumps of the top's added cells
# ============================================================================

set step $::env(ADDED_STEP)
set out  $::env(ADDED_OUT)

proc plain {name} { string map {\\ {}} $name }

# ============================================================================
# Cell lists
# ============================================================================
# ADDED_PINS=1 adds the signal pins and the ports.
if {$step eq "cells"} {
  if {[info exists ::env(ADDED_DEF)]} {
    foreach lef $::env(ADDED_LEFS) {
      if {![file readable $lef]} { error "missing input $lef" }
      read_lef $lef
    }
    if {![file readable $::env(ADDED_DEF)]} { error "missing input $::env(ADDED_DEF)" }
    read_def $::env(ADDED_DEF)
  } else {
    if {![file readable $::env(ADDED_DB)]} { error "missing input $::env(ADDED_DB)" }
    read_db $::env(ADDED_DB)
  }
  set block [ord::get_db_block]
  set pins [expr {[info exists ::env(ADDED_PINS)] && $::env(ADDED_PINS)}]

  set output [open $out.new w]
  set cells 0
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    puts $output "cell $name [[$inst getMaster] getName]"
    incr cells
    if {!$pins} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      puts $output "pin $name [[$iterm getMTerm] getName] [$iterm getIoType] [plain [$net getName]]"
    }
  }
  if {$pins} {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set net [$bterm getNet]
      if {$net eq "NULL"} continue
      puts $output "port [plain [$bterm getName]] [$bterm getIoType] [plain [$net getName]]"
    }
  }
  puts $output "end $cells"
  close $output
  file rename -force $out.new $out
  puts "added_cells: $cells cells listed in $out"

# ============================================================================
# Timing
# ============================================================================
} elseif {$step eq "timing"} {
  set corner  $::env(ADDED_CORNER)
  set mode    $::env(ADDED_MODE)
  set netlist $::env(ADDED_NETLIST)
  set spef    $::env(ADDED_SPEF)
  set root    $::env(ADDED_ROOT)
  set sdc     $root/constraints/occ_validator_$mode.sdc
  if {$corner ni {slow fast}} { error "ADDED_CORNER is '$corner', not slow or fast" }
  if {$mode ni {func shift}} { error "ADDED_MODE is '$mode', not func or shift" }
  set run $corner\_$mode

  foreach file [concat $::env(ADDED_LIBS) $netlist $spef $sdc] {
    if {![file readable $file]} { error "missing input $file" }
  }
  file mkdir $out

  # ---- Design ----------------------------------------------------------------
  foreach library $::env(ADDED_LIBS) { read_liberty $library }
  set_cmd_units -time ps
  read_verilog $netlist
  link_design occ_validator
  read_spef $spef

  with_output_to_variable annotation { report_parasitic_annotation }
  puts -nonewline $annotation
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no count of partially annotated drivers in:\n$annotation"
  }
  if {$partial > 0} { error "$partial nets of $netlist are annotated only in part by $spef" }

  # SIGNOFF_MODE stays unset, as in the flow's repairs: scan_en and test_mode
  # are free, so the shift paths are timed in the functional mode too.
  set ::clock_tree_built 1
  cd $root
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set hold_worst  [worst_slack -min]
  set setup_worst [worst_slack -max]
  foreach value [list $hold_worst $setup_worst] {
    if {![string is double -strict $value] || abs($value) > 1e20} { error "worst slack could not be measured ('$value')" }
  }
  puts [format "added_cells %s: worst setup slack %.3f ps, worst hold slack %.3f ps" $run $setup_worst $hold_worst]

  proc clock_arrival {pin kind} {
    if {$pin eq ""} { return - }
    set value [get_property $pin arrival_$kind\_rise]
    if {![string is double -strict $value] || abs($value) > 1e20} { return - }
    format %.3f $value
  }

  set output [open $out/$run\_hold.txt.new w]
  puts $output [format "worst %.3f %.3f" $setup_worst $hold_worst]

  # The registers that the port delays count from.
  foreach clock {clk reg_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    if {[catch { get_full_name $reference }]} { error "no reference register of $clock: [at_mean_arrival $clock]" }
    puts $output "reference $clock [get_full_name $reference] [clock_arrival $reference min] [clock_arrival $reference max]"
  }

  # ---- Clock pins ------------------------------------------------------------
  # The clock pin of the register or bank at either end of a path.
  proc clock_pin {pin} {
    if {[get_property $pin is_port]} { return "" }
    set cell [get_cells -of_objects $pin]
    set key [get_full_name $cell]
    if {![info exists ::clock_pins($key)]} {
      set ::clock_pins($key) ""
      foreach other [get_pins -of_objects $cell] {
        if {[get_property $other is_register_clock]} { set ::clock_pins($key) $other; break }
      }
    }
    return $::clock_pins($key)
  }

  # Hold buffers on a path, and their own delay: output less input arrival.
  proc hold_cells {path} {
    set count 0
    set delay 0.0
    set before 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set at [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && [string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
        incr count
        set delay [expr {$delay + $at - $before}]
      }
      set before $at
    }
    format "%d %.3f" $count $delay
  }

  proc path_line {kind name end} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} { error "no slack at [get_full_name $finish]: '$slack'" }
    format "%s %s %s %s %.3f %s %s %s" $kind $name [get_full_name $start] [get_full_name $finish] $slack \
      [clock_arrival [clock_pin $start] min] [clock_arrival [clock_pin $finish] max] [hold_cells $end]
  }

  # ---- Worst hold path of each endpoint --------------------------------------
  set ends 0
  foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    puts $output [path_line end [get_full_name [get_property $end endpoint]] $end]
    incr ends
  }

  # ---- Each hold buffer ------------------------------------------------------
  # The endpoints that it reaches, and the worst hold path through it.
  set buffers 0
  foreach cell [get_cells hold*] {
    set name [get_full_name $cell]
    set driver [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $driver] != 1} { error "$name has [llength $driver] outputs" }
    set reached [lmap pin [get_fanout -from $driver -endpoints_only] { get_full_name $pin }]
    puts $output "cone $name [join $reached { }]"
    set found [find_timing_paths -path_delay min -through $driver -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found]} { puts $output [path_line through $name [lindex $found 0]] }
    incr buffers
  }
  puts $output "done $ends $buffers"
  close $output
  file rename -force $out/$run\_hold.txt.new $out/$run\_hold.txt
  puts "added_cells $run: $ends endpoints, $buffers hold buffers"

  # ---- Worst setup path through each class of hold buffers -------------------
  # ADDED_CLASSES holds lines of a class and a hold buffer.
  if {[info exists ::env(ADDED_CLASSES)] && $::env(ADDED_CLASSES) ne ""} {
    if {![file readable $::env(ADDED_CLASSES)]} { error "missing input $::env(ADDED_CLASSES)" }
    set input [open $::env(ADDED_CLASSES)]
    set members {}
    foreach line [split [read $input] \n] {
      if {$line eq ""} continue
      if {[llength $line] != 2} { error "unread line in $::env(ADDED_CLASSES): $line" }
      dict lappend members {*}$line
    }
    close $input

    set output [open $out/$run\_setup.txt.new w]
    set report $out/$run\_setup.rpt
    file delete -force $report
    dict for {class cells} $members {
      set pins [get_pins [lmap cell $cells { string cat $cell /Y }]]
      if {[llength $pins] != [llength $cells]} { error "class $class: [llength $cells] buffers, [llength $pins] outputs found" }
      set worst ""
      foreach end [find_timing_paths -path_delay max -through $pins -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
      }
      if {$worst eq ""} { error "class $class: no setup path through its hold buffers" }
      set own 0
      foreach point [get_property $worst points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [get_full_name [get_cells -of_objects $pin]] in $cells} { incr own }
      }
      puts $output "[path_line setup $class $worst] $own"
      set startpoint [get_property $worst startpoint]
      set endpoint [get_property $worst endpoint]
      with_output_to_variable text {
        report_checks -path_delay max -through $pins -from $startpoint -to $endpoint \
          -format full_clock_expanded -fields {slew cap fanout} -digits 3
      }
      set file [open $report a]
      puts $file "Class $class: worst setup path through its hold buffers"
      puts $file $text
      close $file
    }
    puts $output "done [dict size $members]"
    close $output
    file rename -force $out/$run\_setup.txt.new $out/$run\_setup.txt
  }
} else {
  error "ADDED_STEP is '$step', not cells or timing"
}
