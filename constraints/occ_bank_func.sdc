# ============================================================================
# occ_bank_func.sdc : functional mode constraints of the bank
# ============================================================================

set clk_period 1000

# ---- Test ports ------------------------------------------------------------
# Sign-off holds scan_en low in this mode. The flow leaves it free, so that
# the shift paths inside the bank are timed and repaired for hold as well.
# There scan_en itself switches only between shift and capture, at the
# 100 MHz shift pace, so its paths to the enables get ten cycles.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold   9 -from [get_ports scan_en]
}

source constraints/occ_bank_common.tcl
