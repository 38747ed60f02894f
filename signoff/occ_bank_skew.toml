# ============================================================================
# occ_bank_skew.toml : sign-off of the bank after the clock balance ECO (R9)
# ============================================================================
# R9 is R5's routed bank with the memories' clock copies moved beside their
# leaf buffers and ten cells of the tree resized (tools/skew.mk,
# flow/occ_bank/clock_balance.tcl). The configuration is R5's, with R9's
# layout. The ECO changes no logic, so R5's synthesized netlist stays the
# reference of the equivalence check.

include = "signoff/occ_bank.limits.toml"
design  = "designs/occ_bank.json"

# ---- Modes -------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/occ_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/occ_bank_shift.sdc"]

# ---- Partition budget --------------------------------------------------------
# Every bank port is registered on both sides of the edge. The outside share
# covers the top's register and up to 250 um of wire to a far bank; the
# derivation is in the bank's implementation document, section on budgets.
[[timing.port]]
name       = ["*"]
input_pct  = [0, 65]
output_pct = [0, 65]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# ---- Memories ----------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ---- Layout ------------------------------------------------------------------
# The balanced bank goes to sign-off as DEF, with the GDS streamed from it.
[files]
synth = "build/occ_bank/synth/occ_bank.v"
def   = "build/skew/occ_bank/final/occ_bank.def"
gds   = "build/skew/occ_bank/final/occ_bank.gds"

# ---- Scan ----------------------------------------------------------------------
# The flip-flops are swapped for scan flip-flops after the floorplan and
# stitched into four chains after global placement, so the synthesized
# netlist has neither. The RTL ties scan_out low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are put in by the layout flow, after synthesis"

# ---- Structure -----------------------------------------------------------------
# test_mode is one of the scan ports that every level carries (interface
# specification, section 2.4). It bypasses the reset synchronizers, which
# stand at the top, so the bank has no logic that reads it.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the reset synchronizers that test_mode bypasses are at the top; the bank only carries the port"

# ---- Power ---------------------------------------------------------------------
[power]
mode = "func"
