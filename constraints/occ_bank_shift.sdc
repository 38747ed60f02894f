# ============================================================================
# occ_bank_shift.sdc : scan shift mode constraints of the bank
# ============================================================================

set clk_period 10000

# ---- Test ports ------------------------------------------------------------
# Shift mode: scan_en is held high, so every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

source constraints/occ_bank_common.tcl
