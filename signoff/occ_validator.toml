include = ["signoff/occ_validator.limits.toml", "signoff/occ_validator.bumps.toml"]
design  = "design.json"

# ---- Paths ---------------------------------------------------------------------
# The bank's flow writes its abstract and timing views to bank_views, and
# -D bank_views=DIR points a run at a saved copy while the bank is rebuilt.
# -D layout=DEF runs the logic checks on a layout before the routed one, and
# -D stream=GDS points the decks at a saved copy of the GDS.
[vars]
bank_views = "build/occ_bank/views"
layout     = "build/occ_validator/final/occ_validator.def"
stream     = "build/occ_validator/final/occ_validator.gds"

# ---- Layout --------------------------------------------------------------------
[files]
synth = "build/synth/occ_validator/occ_validator.v"
def   = "$layout"
gds   = "$stream"

# ---- Modes ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/occ_validator_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/occ_validator_shift.sdc"]

# ---- Macros --------------------------------------------------------------------
[[macro]]
name = "occ_bank"
lef  = "$bank_views/occ_bank.lef"
gds  = "build/occ_bank/final/occ_bank.gds"
lib  = { slow = "$bank_views/occ_bank_slow.lib", typical = "$bank_views/occ_bank_typical.lib", fast = "$bank_views/occ_bank_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ---- Ports without a locked budget -----------------------------------------------
# Scan data moves only in shift. In the functional mode the chain ports keep
# a tenth of the clk period outside, as the SDC gives them.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 10]
output_pct = [0, 10]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# Clocks, resets and the static test controls carry no port delay. Both
# resets are asynchronous and bounded by set_max_delay to their
# synchronizers. scan_en and test_mode are held by case analysis in every
# sign-off mode.
[[timing.port]]
name   = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"

# The tester drives every port from the shift clocks (10 ns) and takes half
# of that period outside the block.
[[timing.port]]
name       = ["treq_*", "trsp_*", "mrd_*", "mwr_*", "mrq_*", "reg_req", "reg_ack", "reg_write",
              "reg_addr*", "reg_wdata*", "reg_rdata*", "scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# ---- Scan ----------------------------------------------------------------------
# The banks' chains (scan_in[31:0], scan_out[31:0]) are wired in the RTL. The
# top's own flip-flops are swapped for scan flip-flops after the floorplan and
# stitched into eight chains on scan_in[39:32] after global placement, so the
# synthesized netlist has neither. The RTL ties scan_out[39:32] low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flip-flops and chains are put in by the layout flow, after synthesis"

# ---- Crossings -------------------------------------------------------------------
# Register port handshake: a level request from reg_clk to clk and a level
# acknowledge back, each through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.u_request.request_level*", "u_regport.acknowledge_level*"]
reason = "request and acknowledge levels of the register port handshake"

# The address, write flag and write data are loaded in reg_clk when a request
# starts and read in clk only after the synchronized request is seen. The
# read data is loaded in clk before the acknowledge rises and taken in
# reg_clk only when the synchronized acknowledge is seen.
[[crossing]]
scheme = "qualified"
from   = ["u_regport.u_request.hold_addr*", "u_regport.u_request.hold_write*",
          "u_regport.u_request.hold_wdata*", "u_regport.read_hold*"]
reason = "held while the synchronized request or acknowledge qualifies the reader"

# Each reset asserts asynchronously and is released through its own
# two-flop synchronizer.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through u_clk_reset and u_reg_reset"

# In shift, test_mode hands both reset pins straight to the logic, so the
# tester controls the resets directly.
[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers; the tester holds the resets steady while it shifts"
