# ============================================================================
# readback_abstract.tcl : pins of a level's LEF and Liberty views
# ============================================================================

set abstract(top)    $::env(HANDOFF_TOP)
set abstract(result) $::env(HANDOFF_RESULT)
file delete -force $abstract(result)

foreach file [list $::env(HANDOFF_TECH_LEF) $::env(HANDOFF_LEF) $::env(HANDOFF_LIB)] {
  if {![file readable $file] || [file size $file] == 0} { error "missing or empty input $file" }
}

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_LIB)

# ---- Cell in both views ----------------------------------------------------
set master [[ord::get_db] findMaster $abstract(top)]
if {$master eq "NULL" || $master eq ""} { error "the LEF holds no macro $abstract(top)" }
set cell [get_lib_cells -quiet */$abstract(top)]
if {[llength $cell] != 1} { error "the Liberty holds [llength $cell] cells named $abstract(top)" }

# ---- Pins ------------------------------------------------------------------
set output [open $abstract(result).new w]
puts $output "lef_macro [$master getName]"
puts $output "lib_cell [get_full_name $cell]"
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  puts $output "lef_pin [$mterm getName]"
}
foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
  puts $output "lib_pin [get_name $pin]"
}
close $output
file rename -force $abstract(result).new $abstract(result)
