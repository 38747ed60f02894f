# ============================================================================
# clock_tree.tcl : bank settings ahead of the clock tree
# ============================================================================

# ---- Clock wires -----------------------------------------------------------
# The platform prices clock wires at 51 ohm/um. The trunks are routed on M5
# and above, which has 19.
set_wire_rc -clock -layer M5

# ---- Memory clock pins -----------------------------------------------------
# The tree builder would put the memories on a macro tree of their own,
# clocked well ahead of the registers, and every memory input would then
# need a chain of hold buffers. Their clock pins leave the clock net here,
# and post_cts.tcl hangs them on the leaves of the register tree.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[rw]?clk$} $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::memory_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 911 "clock tree: [llength $::memory_clock_pins] memory clock pins taken off the clock net"
