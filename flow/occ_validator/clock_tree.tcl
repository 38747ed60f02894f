# ============================================================================
# trunk.tcl : clk trunk along the strip, one tap per column
# ============================================================================

source $::env(OCC_FLOW_DIR)/plan.tcl

set ::plan::trunk_cell BUFx12f_ASAP7_75t_R
set clock_net [[$block findBTerm clk] getNet]

# Drives the loads from a new trunk buffer at (x, y) and returns its input pin.
proc ::plan::trunk_buffer {name loads x y} {
  set buffer [insert_buffer -buffer_cell $::plan::trunk_cell -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name ${name}_clk]
  get_pins [get_full_name $buffer]/A
}

# ---- Sinks by column -------------------------------------------------------
# Each bank's clock pin joins its own column. A register or clock gate joins
# the column under it, and the west margin belongs to column 0.
set sinks [dict create 0 {} 1 {} 2 {} 3 {}]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "occ_bank"} {
    regexp {u_bank(\d)} [$inst getName] -> bank
    set column [expr {$bank / 2}]
  } else {
    set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    set column [expr {int(floor(($x - $::plan::array_x + $::plan::column_channel / 2.0) / $::plan::column_pitch))}]
    set column [expr {min(max($column, 0), $::plan::columns - 1)}]
  }
  dict lappend sinks $column [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
}

# ---- Trunk -----------------------------------------------------------------
# The trunk runs low in the strip, above the north banks' clock pins. It
# splits at the middle of the array and again between each pair of columns,
# so that every column tap lies the same length of trunk from the root. A
# repeater halves each branch between the middle and a pair, and three more
# share the run from the clock pin to the middle, so that no buffer drives
# more than about 90 um of trunk.
set trunk_y [expr {$::plan::strip_y + 4.0}]
set first   [expr {$::plan::array_x + $::plan::bank_width / 2.0}]
set pitch   $::plan::column_pitch
set entry_y [ord::dbu_to_microns [lindex [[$block findBTerm clk] getFirstPinLocation] 2]]
set middle_x [expr {$first + 1.5 * $pitch}]

set taps {}
foreach column {0 1 2 3} {
  lappend taps [::plan::trunk_buffer trunk_column$column [dict get $sinks $column] \
    [expr {$first + $column * $pitch}] $trunk_y]
}
set west [::plan::trunk_buffer trunk_west [lrange $taps 0 1] [expr {$first + 0.5 * $pitch}] $trunk_y]
set east [::plan::trunk_buffer trunk_east [lrange $taps 2 3] [expr {$first + 2.5 * $pitch}] $trunk_y]
set middle [::plan::trunk_buffer trunk_middle [list $west $east] $middle_x $trunk_y]

::plan::trunk_buffer trunk_west_repeat $west [expr {$first + 1.0 * $pitch}] $trunk_y
::plan::trunk_buffer trunk_east_repeat $east [expr {$first + 2.0 * $pitch}] $trunk_y

set load $middle
foreach share {0.75 0.50 0.25} index {3 2 1} {
  set load [::plan::trunk_buffer trunk_entry$index $load [expr {4.0 + $share * ($middle_x - 4.0)}] $trunk_y]
}
::plan::trunk_buffer trunk_root $load 4.0 $entry_y

# ---- Hold the trunk --------------------------------------------------------
set trunk_cells [get_cells trunk_*]
set_dont_touch $trunk_cells
detailed_placement
foreach cell $trunk_cells { [$block findInst [get_full_name $cell]] setPlacementStatus FIRM }

# ---- Tree below the taps ---------------------------------------------------
# The tree builder works only below the column taps, behind the clock gates
# and on reg_clk. Given no nets, it would build the trunk again.
set tree_nets {}
foreach tap [get_cells trunk_column*] {
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $tap]/Y]]]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets]
