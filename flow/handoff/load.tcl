# ============================================================================
# load.tcl : one corner's views of a level, netlist and parasitics
# ============================================================================

# ---- Settings --------------------------------------------------------------
set load(top)       $::env(HANDOFF_TOP)
set load(lefs)      $::env(HANDOFF_LEFS)
set load(libraries) $::env(HANDOFF_LIBS)
set load(netlist)   $::env(HANDOFF_NETLIST)
set load(spef)      $::env(HANDOFF_SPEF)
set load(scratch)   $::env(HANDOFF_SCRATCH)

set load(physical_only) {TAPCELL_* FILLER* DECAP*}

foreach file [concat $load(lefs) $load(libraries) $load(netlist) $load(spef)] {
  if {![file readable $file] || [file size $file] == 0} { error "missing or empty input $file" }
}

# ---- Libraries -------------------------------------------------------------
# The clock gates' falling GCLK arc is read without its 'when', as sign-off
# reads it. With the condition the timer passes no rising edge once ENA or
# SE is held at 1, and in shift mode every gated register would lose its
# clock.
suppress_message STA 1212

foreach lef $load(lefs) {
  read_lef $lef
}

file mkdir $load(scratch)
foreach library $load(libraries) {
  if {![string match *_SEQ_* [file tail $library]]} {
    read_liberty $library
    continue
  }
  set input [open $library r]
  set text  [read $input]
  close $input
  set copy $load(scratch)/[file tail $library]
  set output [open $copy.new w]
  puts -nonewline $output [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
  close $output
  file rename -force $copy.new $copy
  read_liberty $copy
}

# ---- Netlist ---------------------------------------------------------------
read_verilog $load(netlist)
link_design $load(top)

set boxes {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] ne "NULL"} continue
  set master [get_property $cell ref_name]
  set physical 0
  foreach pattern $load(physical_only) { if {[string match $pattern $master]} { set physical 1 } }
  if {!$physical} { dict incr boxes $master }
}
if {[dict size $boxes]} { error "cells without a timing view: $boxes" }
puts "instances [llength [get_cells *]]"

# ---- Parasitics ------------------------------------------------------------
read_spef $load(spef)

with_output_to_variable annotation { report_parasitic_annotation }
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers in:\n$annotation"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no count of partially annotated drivers in:\n$annotation"
}
