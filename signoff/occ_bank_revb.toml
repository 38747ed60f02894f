# ============================================================================
# occ_bank_revb.toml : sign-off of the bank's revision B (clk at 1.05 GHz)
# ============================================================================
# Revision B is revision A's routed bank after a timing ECO
# (tools/revb.mk, tools/hooks/revb_eco.tcl), timed with the constraints
# that eco/revb/clock_period.patch gives. The limits are revision A's and
# revision B's own (the period and the bound on touched instances); the
# [frozen] table is revision B's.

include = ["signoff/occ_bank.limits.toml", "signoff/occ_bank_revb.limits.toml"]
design  = "designs/occ_bank_revb.json"

# ---- Modes -------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/revb/constraints/occ_bank_func.sdc"]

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
# The ECO'd bank goes to sign-off as DEF, with the GDS streamed from it. The
# ECO changes no logic, so the synthesized netlist of revision A stays the
# reference of the equivalence check.
[files]
synth = "build/occ_bank/synth/occ_bank.v"
def   = "build/revb/occ_bank/final/occ_bank.def"
gds   = "build/revb/occ_bank/final/occ_bank.gds"

# ---- Revision B ----------------------------------------------------------------
# The ECO may size, swap threshold voltages, buffer and move cells, so the
# netlist and the placement are not held. Ports, logic, clock tree, pins
# and outline stay those of revision A's routed bank.
[frozen]
start  = "build/occ_bank/final/occ_bank.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision B is a timing ECO on revision A's routed database; logic, floorplan, pins and clock tree are frozen"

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
