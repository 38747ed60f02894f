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
