# ============================================================================
# clock_tree.tcl : top settings ahead of the clock tree
# ============================================================================

# ---- Clock wires -----------------------------------------------------------
# The platform prices clock wires at 51 ohm/um. The trees are routed on M5
# and above, which has 19.
set_wire_rc -clock -layer M5

# ---- Tree ------------------------------------------------------------------
# One tree from each clock pin. The builder reads each bank's insertion
# delay from the max_clock_tree_path arcs of its timing view, so the bank
# clock pins are reached early enough that the bank's registers line up
# with the top's, and it balances the branches behind the clock gates.
set clock_cell BUFx12_ASAP7_75t_R
set ::env(CTS_ARGS) [list -buf_list $clock_cell -root_buf $clock_cell -max_skew 30]
