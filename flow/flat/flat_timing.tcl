# ============================================================================
# flat_timing.tcl : flat timing of the top with every bank copy
# ============================================================================

# ---- Settings --------------------------------------------------------------
# Settings live in one array: the SDC is sourced at global level and sets
# variables of its own.
set flat(corner)       $::env(FLAT_CORNER)
set flat(mode)         $::env(FLAT_MODE)
set flat(libraries)    $::env(FLAT_LIBS)
set flat(memory_libs)  $::env(FLAT_MEMORY_LIBS)
set flat(top_netlist)  $::env(FLAT_TOP_NETLIST)
set flat(top_spef)     $::env(FLAT_TOP_SPEF)
set flat(bank_netlist) $::env(FLAT_BANK_NETLIST)
set flat(bank_spef)    $::env(FLAT_BANK_SPEF)
set flat(banks)        $::env(FLAT_BANKS)
set flat(top_clock)    $::env(FLAT_TOP_CLOCK)
set flat(out_dir)      $::env(FLAT_OUT)

set flat(top_name)      occ_validator
set flat(bank_name)     occ_bank
set flat(sdc)           constraints/$flat(top_name)_$flat(mode).sdc
set flat(memory_cells)  {fakeregfile_128x64 fakeram7_64x256}
set flat(physical_only) {TAPCELL_* FILLER* DECAP*}
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set flat(sdc) $::env(FLAT_SDC)
}

set flat(run)    $flat(corner)_$flat(mode)
set flat(report) $flat(out_dir)/$flat(run).rpt
set flat(json)   $flat(out_dir)/$flat(run).json

if {$flat(corner) ni {slow fast}} { error "FLAT_CORNER is '$flat(corner)', not slow or fast" }
if {$flat(mode) ni {func shift}} { error "FLAT_MODE is '$flat(mode)', not func or shift" }
if {$flat(top_clock) ni {ideal propagated}} { error "FLAT_TOP_CLOCK is '$flat(top_clock)', not ideal or propagated" }
if {![llength $flat(banks)]} { error "FLAT_BANKS names no bank copy" }
foreach file [concat $flat(libraries) $flat(memory_libs) $flat(top_netlist) $flat(bank_netlist) $flat(bank_spef) $flat(top_spef) $flat(sdc)] {
  if {![file readable $file]} { error "missing input $file" }
}
if {$flat(top_clock) eq "propagated" && $flat(top_spef) eq ""} {
  error "a top with its clock tree is timed on its SPEF: FLAT_TOP_SPEF is empty"
}

file mkdir $flat(out_dir)
file delete -force $flat(json) $flat(report)

# ---- Libraries -------------------------------------------------------------
# Sign-off reads the sequential libraries without the 'when' on the clock
# gates' falling GCLK arc, which in OpenSTA passes no rising edge once ENA
# or SE is held at 1. A run-time copy without it is read here too, so that
# both time the same arcs.
set lib_copy $flat(out_dir)/liberty/$flat(corner)
file mkdir $lib_copy
foreach library $flat(libraries) {
  if {![string match *_SEQ_* [file tail $library]]} {
    read_liberty $library
    continue
  }
  set input [open $library r]
  set text  [read $input]
  close $input
  set copy $lib_copy/[file tail $library]
  set output [open $copy.new w]
  puts -nonewline $output [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
  close $output
  file rename -force $copy.new $copy
  read_liberty $copy
}
foreach library $flat(memory_libs) {
  read_liberty $library
}
set_cmd_units -time ps

# ---- Netlists --------------------------------------------------------------
read_verilog $flat(bank_netlist)
read_verilog $flat(top_netlist)
link_design $flat(top_name)

# Cells without Liberty become empty boxes. Only physical cells may do so.
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  set master [get_property $cell ref_name]
  set physical 0
  foreach pattern $flat(physical_only) { if {[string match $pattern $master]} { set physical 1 } }
  if {!$physical} { dict incr boxes $master }
}
if {[dict size $boxes]} { error "cells with neither Liberty nor module: $boxes" }

set copies [lsort [lmap cell [get_cells -hierarchical * -filter "ref_name == $flat(bank_name)"] { get_full_name $cell }]]
foreach bank $flat(banks) {
  if {$bank ni $copies} { error "$flat(top_name) has no $flat(bank_name) copy $bank (found: $copies)" }
}
if {[llength $copies] != [llength $flat(banks)]} {
  error "$flat(top_name) holds [llength $copies] $flat(bank_name) copies ($copies), FLAT_BANKS names [llength $flat(banks)] ($flat(banks))"
}

# ---- Parasitics ------------------------------------------------------------
# One extraction serves both corners in ASAP7.
if {$flat(top_spef) ne ""} {
  read_spef $flat(top_spef)
}
foreach bank $flat(banks) {
  read_spef -path $bank $flat(bank_spef)
}

# A net that crosses a bank's edge is whole only when the top's SPEF meets
# the bank's at the pin. Without the top's SPEF those nets stay partial.
with_output_to_variable annotation { report_parasitic_annotation }
puts -nonewline $annotation
if {$flat(top_spef) ne ""} {
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no count of partially annotated drivers in:\n$annotation"
  }
  if {$partial > 0} { error "$partial nets are annotated only in part: the top's SPEF does not meet the banks' at their pins" }
}

# ---- Constraints -----------------------------------------------------------
set ::env(SIGNOFF_MODE) 1
if {$flat(top_clock) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $flat(sdc)

# The bank's own SDC is not read, so its memory derate is given again here.
set memory_lib_cells [get_lib_cells [lmap cell $flat(memory_cells) { string cat */ $cell }]]
set_timing_derate -early -cell_delay 0.90 $memory_lib_cells
set_timing_derate -late  -cell_delay 1.10 $memory_lib_cells

# ---- Clock arrivals --------------------------------------------------------
proc measured {value what} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "$what could not be measured ('$value')"
  }
  return $value
}

# A register's arrival is midway between the early and late arrival of its
# active edge, less that edge's time at the source, as report_arrival gives
# them. The set is every edge-triggered flop's clock pin and every clock pin
# of the memories.
#
# On an ideal branch the late value can come from clk taken as data, which
# carries wire delays (seen in shift mode, up to 2.9 ns on the top's
# unbuffered net). There the early value, the ideal arrival, is taken.
proc arrival {pin edge clock {ideal 0}} {
  set label [get_full_name $pin]
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set head [expr {$edge eq "rise" ? "($clock ^) r " : "($clock v) r ---:--- f "}]
  set early ""
  set late  ""
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) [v^]\)} $line -> other] && $other ne $clock} {
      error "$label is reached by $other as well as by $clock"
    }
    if {[string first $head $line] == 0} {
      scan [string range $line [string length $head] end] {%[^:]:%s} early late
    }
  }
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no $edge arrival of $clock at $label:\n$text"
  }
  if {$ideal} { set late $early }
  expr {($early + $late) / 2.0 - $::edge_time($clock,$edge)}
}

proc place_of {name banks} {
  foreach bank $banks { if {[string match $bank/* $name]} { return $bank } }
  return top
}

proc summary {times} {
  if {![llength $times]} { return {} }
  set sorted [lsort -real $times]
  set low  [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list $low $high [expr {$high - $low}] [llength $times] $mean
}

set clock_names [lsort [lmap clock [all_clocks] { get_property $clock name }]]
with_output_to_variable clock_table { report_clock_properties }
foreach clock $clock_names {
  if {![regexp -line "^$clock\\s+\\S+\\s+(\\S+)\\s+(\\S+)\\s*\$" $clock_table -> rise fall]} {
    error "no waveform of $clock in:\n$clock_table"
  }
  set edge_time($clock,rise) $rise
  set edge_time($clock,fall) $fall
}

# Before the top's tree is built its clocks stay ideal. Each bank's tree is
# propagated from the loads of its clock port, which take the ideal edge
# (0 ps, no slew): the top's unbuffered clock net and its port driver
# would otherwise add nanoseconds that no built tree has.
set bank_roots {}
if {$flat(top_clock) eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  foreach bank $flat(banks) {
    foreach pin [get_pins -of_objects [get_nets $bank/clk]] {
      if {[string match $bank/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
        lappend bank_roots $pin
      }
    }
  }
  if {![llength $bank_roots]} { error "no leaf loads on the banks' clk nets" }
  set sources [get_property [get_clocks clk] sources]
  foreach root $bank_roots {
    set_assigned_delay -net -from $sources -to $root 0
  }
  set_assigned_transition 0 $bank_roots
  set_propagated_clock $bank_roots
}

# ---- Slack -----------------------------------------------------------------
# The first update of the timing comes here, outside any captured report,
# so that its warnings reach the log.
set setup_wns [measured [worst_slack -max] "setup worst slack"]
set setup_tns [measured [total_negative_slack -max] "setup total negative slack"]
set hold_wns  [measured [worst_slack -min] "hold worst slack"]
set hold_tns  [measured [total_negative_slack -min] "hold total negative slack"]

foreach root $bank_roots {
  if {[arrival $root rise clk] != 0.0} {
    error "[get_full_name $root] is not fed straight from a clk source, so the ideal edge cannot be set there"
  }
}

set memory_pins {}
foreach cell [get_cells -hierarchical * -filter "is_memory == 1"] {
  if {[get_property $cell ref_name] ni $flat(memory_cells)} { error "unexpected memory [get_full_name $cell]" }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property [get_property $pin liberty_port] is_clock]} {
      lappend memory_pins $pin
    }
  }
}

set groups [concat top $flat(banks)]
foreach clock $clock_names {
  foreach group $groups { foreach kind {flop memory} { set times($clock,$group,$kind) {} } }
  foreach edge {rise fall} {
    set pins [all_registers -${edge}_clock [get_clocks $clock] -edge_triggered -clock_pins]
    foreach pin $pins {
      if {[get_property [get_property $pin instance] ref_name] in $flat(memory_cells)} continue
      set group [place_of [get_full_name $pin] $flat(banks)]
      set ideal [expr {$flat(top_clock) eq "ideal" && $group eq "top"}]
      set value [arrival $pin $edge $clock $ideal]
      lappend times($clock,$group,flop) $value
      set latency($clock,[get_full_name $pin]) $value
    }
  }
  foreach pin $memory_pins {
    set clocks [lmap other [get_property $pin clocks] { get_property $other name }]
    if {$clock ni $clocks} continue
    set group [place_of [get_full_name $pin] $flat(banks)]
    set ideal [expr {$flat(top_clock) eq "ideal" && $group eq "top"}]
    set value [arrival $pin rise $clock $ideal]
    lappend times($clock,$group,memory) $value
    set latency($clock,[get_full_name $pin]) $value
  }
}

# Top, banks and all, per clock. A clock that reaches no bank register has
# no bank figures. Any other empty set is an error.
foreach clock $clock_names {
  set top_times [concat $times($clock,top,flop) $times($clock,top,memory)]
  set bank_times {}
  set bank_counts {}
  foreach bank $flat(banks) {
    set own [concat $times($clock,$bank,flop) $times($clock,$bank,memory)]
    lappend bank_counts [llength $own]
    set bank_times [concat $bank_times $own]
  }
  if {![llength $top_times]} { error "$clock reaches no register of the top" }
  if {[llength $bank_times] && [llength [lsort -unique $bank_counts]] != 1} {
    error "$clock reaches a different number of registers in each bank copy: $bank_counts"
  }
  if {$clock eq "clk" && ![llength $bank_times]} { error "clk reaches no register of the banks" }
  set figures($clock,top)  [summary $top_times]
  set figures($clock,bank) [summary $bank_times]
  set figures($clock,all)  [summary [concat $top_times $bank_times]]
}

# ---- Bank clock pins and port registers ------------------------------------
# The top's arrival at each copy's clock pin is taken at the loads of the
# copy's clk net, the first cells of the bank's own tree.
foreach bank $flat(banks) {
  set found {}
  foreach pin [get_pins -of_objects [get_nets $bank/clk]] {
    if {[string match $bank/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      lappend found [arrival $pin rise clk [expr {$flat(top_clock) eq "ideal"}]]
    }
  }
  if {![llength $found]} { error "no loads on $bank/clk" }
  set figures(clk,pin,$bank) [summary $found]
}

# Port registers, as the port budgets of the constraints count them: the clk
# registers that capture a path from a transport or memory input, or launch
# one to a transport or memory output. Scan and reset ports are left out. The
# stand-in top of the wrapper check has none of these ports and no figures.
set port_names {treq_valid treq_data treq_ready trsp_valid trsp_data trsp_ready mrd_valid mrd_data mrd_ready
                mwr_valid mwr_data mwr_ready mrq_valid mrq_addr mrq_tag mrq_ready}
set port_inputs  {}
set port_outputs {}
foreach port [get_ports *] {
  if {[regsub {\[\d+\]$} [get_full_name $port] {}] ni $port_names} continue
  if {[get_property $port direction] eq "input"} { lappend port_inputs $port } else { lappend port_outputs $port }
}
foreach group $groups { set port_times($group) {} }
if {[llength $port_inputs] || [llength $port_outputs]} {
  set port_registers {}
  foreach pin [get_fanout -from $port_inputs -endpoints_only] {
    if {[get_property $pin is_port]} continue
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $other is_register_clock]} { dict set port_registers [get_full_name $other] 1 }
    }
  }
  foreach pin [get_fanin -to $port_outputs -startpoints_only] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} { dict set port_registers [get_full_name $pin] 1 }
  }
  dict for {pin _} $port_registers {
    if {![info exists latency(clk,$pin)]} { error "port register $pin has no measured clk arrival" }
    lappend port_times([place_of $pin $flat(banks)]) $latency(clk,$pin)
  }
  if {![llength $port_times(top)]} { error "no port register of the top was found" }
}
set figures(clk,port) [summary [concat {*}[lmap group $groups { set port_times($group) }]]]
foreach group $groups { set figures(clk,port,$group) [summary $port_times($group)] }

# ---- Paths inside and across the banks -------------------------------------
# Register to register, by where the path starts and ends. Paths from or to
# ports and clock gating checks are left out.
proc worst_path {side from to} {
  if {![llength $from] || ![llength $to]} { return "none" }
  with_output_to_variable text {
    report_checks -path_delay $side -from $from -to $to -format end -digits 4
  }
  if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { return "none" }
  return $slack
}

foreach group $groups { set clock_pins($group) {}; set data_pins($group) {} }
foreach pin [all_registers -clock_pins] {
  lappend clock_pins([place_of [get_full_name $pin] $flat(banks)]) $pin
}
foreach pin [all_registers -data_pins] {
  lappend data_pins([place_of [get_full_name $pin] $flat(banks)]) $pin
}
foreach bank $flat(banks) {
  set others {}
  foreach other $flat(banks) { if {$other ne $bank} { set others [concat $others $data_pins($other)] } }
  foreach side {max min} {
    set paths($bank,inside,$side) [worst_path $side $clock_pins($bank) $data_pins($bank)]
    set paths($bank,from_top,$side) [worst_path $side $clock_pins(top) $data_pins($bank)]
    set paths($bank,to_top,$side) [worst_path $side $clock_pins($bank) $data_pins(top)]
    set paths($bank,to_banks,$side) [worst_path $side $clock_pins($bank) $others]
  }
}

# ---- Report ----------------------------------------------------------------
proc ps {value} { format %.3f $value }

set output [open $flat(report) w]
puts $output "Flat timing of $flat(top_name), corner $flat(corner), mode $flat(mode)"
puts $output ""
puts $output "Top netlist   $flat(top_netlist)"
puts $output "Top SPEF      [expr {$flat(top_spef) eq {} ? {none (ideal wires)} : $flat(top_spef)}]"
puts $output "Top clocks    $flat(top_clock)"
puts $output "Bank netlist  $flat(bank_netlist)"
puts $output "Bank SPEF     $flat(bank_spef)"
puts $output "Bank copies   $flat(banks)"
puts $output "Constraints   $flat(sdc) (SIGNOFF_MODE=1)"
puts $output ""
puts $output "Worst slack and total negative slack (ps)"
puts $output [format "  %-6s %12s %14s" side worst total]
puts $output [format "  %-6s %12s %14s" setup [ps $setup_wns] [ps $setup_tns]]
puts $output [format "  %-6s %12s %14s" hold [ps $hold_wns] [ps $hold_tns]]
puts $output ""
puts $output "Worst slack of register paths at each bank (ps), setup / hold"
puts $output [format "  %-10s %20s %20s %20s %20s" bank inside "from the top" "to the top" "to other banks"]
foreach bank $flat(banks) {
  set cells {}
  foreach kind {inside from_top to_top to_banks} {
    lappend cells "$paths($bank,$kind,max) / $paths($bank,$kind,min)"
  }
  puts $output [format "  %-10s %20s %20s %20s %20s" $bank {*}$cells]
}
puts $output ""
puts $output "Clock arrival at register clock pins (ps), midway between early and late"
puts $output [format "  %-8s %-10s %-7s %7s %10s %10s %10s %10s" clock group kind pins min max skew mean]
foreach clock $clock_names {
  foreach group $groups {
    foreach kind {flop memory} {
      set found [summary $times($clock,$group,$kind)]
      if {![llength $found]} continue
      lassign $found low high spread count mean
      puts $output [format "  %-8s %-10s %-7s %7d %10s %10s %10s %10s" $clock $group $kind $count [ps $low] [ps $high] [ps $spread] [ps $mean]]
    }
  }
  foreach set {top bank all} {
    if {![llength $figures($clock,$set)]} continue
    lassign $figures($clock,$set) low high spread count mean
    puts $output [format "  %-8s %-10s %-7s %7d %10s %10s %10s %10s" $clock $set both $count [ps $low] [ps $high] [ps $spread] [ps $mean]]
  }
}
puts $output ""
puts $output "Clock arrival of clk at each bank copy's clock pin and at the port registers (ps)"
puts $output [format "  %-18s %7s %10s %10s" set pins min max]
foreach bank $flat(banks) {
  lassign $figures(clk,pin,$bank) low high spread count
  puts $output [format "  %-18s %7d %10s %10s" "$bank clock pin" $count [ps $low] [ps $high]]
}
foreach group [concat all $groups] {
  set found [expr {$group eq "all" ? $figures(clk,port) : $figures(clk,port,$group)}]
  if {![llength $found]} continue
  lassign $found low high spread count
  puts $output [format "  %-18s %7d %10s %10s" "port registers $group" $count [ps $low] [ps $high]]
}
if {$flat(top_clock) eq "ideal"} {
  puts $output ""
  puts $output "The top's clocks are ideal, so its registers show the ideal arrival of 0 ps,"
  puts $output "and the banks' arrivals start at their clock ports."
} else {
  puts $output ""
  puts $output "Port delays count from the register nearest the mean arrival over every"
  puts $output "register of this flat design, the banks' included. The top's sign-off counts"
  puts $output "them from the mean over its own registers (top, both)."
}
close $output

report_wns -max -digits 3 >> $flat(report)
report_tns -max -digits 3 >> $flat(report)
report_wns -min -digits 3 >> $flat(report)
report_tns -min -digits 3 >> $flat(report)
if {$flat(top_clock) eq "propagated"} {
  report_clock_latency -digits 3 >> $flat(report)
}
report_parasitic_annotation >> $flat(report)
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $flat(report)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $flat(report)

# ---- Summary ---------------------------------------------------------------
proc pair {found} {
  if {![llength $found]} { return null }
  format {[%s, %s]} [ps [lindex $found 0]] [ps [lindex $found 1]]
}
proc spread {found} {
  if {![llength $found]} { return null }
  ps [lindex $found 2]
}

set entries {}
foreach clock $clock_names {
  set copies {}
  foreach bank $flat(banks) {
    set found [summary [concat $times($clock,$bank,flop) $times($clock,$bank,memory)]]
    if {[llength $found]} { lappend copies [format {"%s": %s} $bank [pair $found]] }
  }
  set pins {}
  set ports null
  if {$clock eq "clk"} {
    foreach bank $flat(banks) { lappend pins [format {"%s": %s} $bank [pair $figures(clk,pin,$bank)]] }
    if {[llength $figures(clk,port)]} {
      set ports [format {{"count": %d, "all": %s, %s}} [lindex $figures(clk,port) 3] [pair $figures(clk,port)] \
        [join [lmap group $groups { format {"%s": %s} $group [pair $figures(clk,port,$group)] }] {, }]]
    }
  }
  lappend entries [format {    "%s": {"top_latency_ps": %s, "bank_latency_ps": %s, "all_latency_ps": %s, "top_skew_ps": %s, "bank_skew_ps": %s, "all_skew_ps": %s,
      "copy_latency_ps": {%s},
      "copy_pin_latency_ps": {%s},
      "port_register_latency_ps": %s}} \
    $clock [pair $figures($clock,top)] [pair $figures($clock,bank)] [pair $figures($clock,all)] \
    [spread $figures($clock,top)] [spread $figures($clock,bank)] [spread $figures($clock,all)] \
    [join $copies {, }] [join $pins {, }] $ports]
}
set output [open $flat(json).new w]
puts $output "{"
puts $output "  \"corner\": \"$flat(corner)\", \"mode\": \"$flat(mode)\","
puts $output "  \"setup_wns_ps\": [ps $setup_wns], \"setup_tns_ps\": [ps $setup_tns],"
puts $output "  \"hold_wns_ps\": [ps $hold_wns], \"hold_tns_ps\": [ps $hold_tns],"
puts $output "  \"clocks\": {"
puts $output [join $entries ",\n"]
puts $output "  }"
puts $output "}"
close $output
file rename -force $flat(json).new $flat(json)

puts "flat timing $flat(run): setup [ps $setup_wns] ps (TNS [ps $setup_tns]), hold [ps $hold_wns] ps (TNS [ps $hold_tns])"
