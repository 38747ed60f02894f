# ============================================================================
# readback.tcl : timing of a hand-off level at one corner and mode
# ============================================================================

source [file dirname [info script]]/load.tcl

set readback(sdc)    $::env(HANDOFF_SDC)
set readback(result) $::env(HANDOFF_RESULT)
file delete -force $readback(result)

# ---- Constraints -----------------------------------------------------------
read_sdc $readback(sdc)

# The timer only warns about a name that matches nothing, so every object
# that the SDC names is looked up again here.
set input [open $readback(sdc) r]
set text  [read $input]
close $input
set names {}
foreach {match kind name} [regexp -all -inline {get_(ports|pins|cells|nets|clocks|lib_cells) \{([^\}]*)\}} $text] {
  dict set names $kind $name 1
}
set missing {}
set looked_up 0
dict for {kind found} $names {
  foreach name [dict keys $found] {
    incr looked_up
    if {![llength [get_$kind -quiet $name]]} { lappend missing "$kind $name" }
  }
}
if {[llength $missing]} {
  error "[llength $missing] SDC objects match nothing, first: [lrange $missing 0 4]"
}

# Recovery, removal and clock gating checks are on, as in sign-off.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# ---- Checks ----------------------------------------------------------------
proc measured {value what} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "$what could not be measured ('$value')"
  }
  return $value
}

set setup_wns [measured [worst_slack -max] "setup worst slack"]
set hold_wns  [measured [worst_slack -min] "hold worst slack"]

# An input port that drives nothing, and a pin that only an exception such
# as set_max_delay bounds, are listed by the endpoint check too. Neither is
# counted, because neither is an untimed path end. Each is named in the log.
with_output_to_variable unconstrained_text { check_setup -verbose -unconstrained_endpoints }
set listed {}
set expected 0
foreach line [split $unconstrained_text \n] {
  if {[regexp {(\d+) unconstrained endpoint} $line -> expected]} continue
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} { lappend listed $name; continue }
  if {[string trim $line] ne ""} { error "unparsed endpoint check line: $line" }
}
if {[llength $listed] != $expected} {
  error "the endpoint check counts $expected endpoints and lists [llength $listed]"
}

set unconstrained 0
set unconnected_inputs 0
set bounded 0
foreach name $listed {
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"
      && ![llength [get_fanout -from $port -endpoints_only]]} {
    puts "endpoint check: $name is an input port that drives nothing"
    incr unconnected_inputs
    continue
  }
  set pin [expr {[llength $port] ? $port : [get_pins -quiet $name]}]
  if {![llength $pin]} { error "the endpoint check names $name, which is no port or pin" }
  with_output_to_variable path_text { report_checks -to $pin -format end -unconstrained -digits 3 }
  if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $path_text]} {
    puts "endpoint check: $name is bounded by an exception only"
    incr bounded
    continue
  }
  puts "endpoint check: $name is unconstrained"
  incr unconstrained
}

report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

# ---- Result ----------------------------------------------------------------
set output [open $readback(result).new w]
puts $output "instances [llength [get_cells *]]"
puts $output "unannotated_drivers $unannotated"
puts $output "partial_drivers $partial"
puts $output "sdc_objects $looked_up"
puts $output "unconstrained_endpoints $unconstrained"
puts $output "unconnected_inputs $unconnected_inputs"
puts $output "exception_bounded_endpoints $bounded"
puts $output [format "setup_slack_ps %.3f" $setup_wns]
puts $output [format "hold_slack_ps %.3f" $hold_wns]
close $output
file rename -force $readback(result).new $readback(result)
