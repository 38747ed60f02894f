# ============================================================================
# eqcheck_netlist.tcl : placed netlist for the equivalence check
# ============================================================================

# Run by laypnr. EQ_ODB is the placed database, EQ_NETLIST the file.

read_db $::env(EQ_ODB)
set block [ord::get_db_block]

# The RTL ties the scan outputs low, and the chains now drive them, so they
# leave both sides of the comparison. Scan inputs stay, unread in the RTL.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Taps have no function.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $::env(EQ_NETLIST)
