# ============================================================================
# occ_validator_revb.toml : sign-off of the top's revision B (clk at 1.05 GHz)
# ============================================================================
# Revision B is revision A's routed top after a timing ECO (tools/revb.mk,
# tools/hooks/revb_eco.tcl), with the banks of revision B, timed with the
# constraints that eco/revb/clock_period.patch gives. The limits are
# revision A's and revision B's own (the period and the bound on touched
# instances), and the supply bumps revision A's; the [frozen] table and the
# goal below are revision B's.

include = ["signoff/occ_validator.limits.toml", "signoff/occ_validator_revb.limits.toml",
           "signoff/occ_validator.bumps.toml"]
design  = "designs/occ_validator_revb.json"

# The top holds eight banks and about 113,000 cells of its own, so every
# tool of the run gets three times its usual time.
patience = 3

# ---- Paths ---------------------------------------------------------------------
# The bank's flow writes its abstract and timing views to bank_views, and
# -D bank_views=DIR points a run at a saved copy while the bank is rebuilt.
# -D layout=DEF runs the logic checks on a layout before the routed one, and
# -D stream=GDS and -D netlist=V point the decks and the logic checks at
# saved copies of the GDS and the synthesized netlist.
[vars]
bank_views = "build/revb/occ_bank/views"
layout     = "build/revb/occ_validator/final/occ_validator.def"
stream     = "build/revb/occ_validator/final/occ_validator.gds"
netlist    = "build/synth/occ_validator/occ_validator.v"

# ---- Layout --------------------------------------------------------------------
[files]
synth = "$netlist"
def   = "$layout"
gds   = "$stream"

# ---- Modes ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/revb/constraints/occ_validator_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/occ_validator_shift.sdc"]

# ---- Macros --------------------------------------------------------------------
[[macro]]
name = "occ_bank"
lef  = "$bank_views/occ_bank.lef"
gds  = "build/revb/occ_bank/final/occ_bank.gds"
report = "build/signoff/occ_bank_revb/report.json"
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

# ---- Structure -------------------------------------------------------------------
# The memory read data carries no sideband (interface specification, section
# 2.2), and request sideband bits 63 to 58 belong to no field (section 3.1),
# so the validator reads neither.
[[allow]]
what   = "unread_input"
names  = ["mrd_data[512]", "mrd_data[513]", "mrd_data[514]", "mrd_data[515]", "mrd_data[516]", "mrd_data[517]",
             "mrd_data[518]", "mrd_data[519]", "mrd_data[520]", "mrd_data[521]", "mrd_data[522]", "mrd_data[523]",
             "mrd_data[524]", "mrd_data[525]", "mrd_data[526]", "mrd_data[527]", "mrd_data[528]", "mrd_data[529]",
             "mrd_data[530]", "mrd_data[531]", "mrd_data[532]", "mrd_data[533]", "mrd_data[534]", "mrd_data[535]",
             "mrd_data[536]", "mrd_data[537]", "mrd_data[538]", "mrd_data[539]", "mrd_data[540]", "mrd_data[541]",
             "mrd_data[542]", "mrd_data[543]", "mrd_data[544]", "mrd_data[545]", "mrd_data[546]", "mrd_data[547]",
             "mrd_data[548]", "mrd_data[549]", "mrd_data[550]", "mrd_data[551]", "mrd_data[552]", "mrd_data[553]",
             "mrd_data[554]", "mrd_data[555]", "mrd_data[556]", "mrd_data[557]", "mrd_data[558]", "mrd_data[559]",
             "mrd_data[560]", "mrd_data[561]", "mrd_data[562]", "mrd_data[563]", "mrd_data[564]", "mrd_data[565]",
             "mrd_data[566]", "mrd_data[567]", "mrd_data[568]", "mrd_data[569]", "mrd_data[570]", "mrd_data[571]",
             "mrd_data[572]", "mrd_data[573]", "mrd_data[574]", "mrd_data[575]",
             "treq_data[570]", "treq_data[571]", "treq_data[572]", "treq_data[573]", "treq_data[574]", "treq_data[575]"]
reason = "the read data sideband is not used, and request flit bits 575 to 570 belong to no sideband field"

# The memory write flit's sideband holds the 40-bit line address; its upper
# 24 bits are driven low.
[[allow]]
what   = "constant_output"
names  = ["mwr_data[552]", "mwr_data[553]", "mwr_data[554]", "mwr_data[555]", "mwr_data[556]", "mwr_data[557]",
             "mwr_data[558]", "mwr_data[559]", "mwr_data[560]", "mwr_data[561]", "mwr_data[562]", "mwr_data[563]",
             "mwr_data[564]", "mwr_data[565]", "mwr_data[566]", "mwr_data[567]", "mwr_data[568]", "mwr_data[569]",
             "mwr_data[570]", "mwr_data[571]", "mwr_data[572]", "mwr_data[573]", "mwr_data[574]", "mwr_data[575]"]
reason = "unused sideband bits of the memory write flit are driven low"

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

# The synchronized clk reset is registered twice more on its way to the
# banks (bank_reset_root, then bank_reset for each column), and each bank
# takes its rst_n into a register of its own at the edge. The search does
# not look inside a hardened bank, so it takes bank_reset for the first
# stage of a chain that ends at the bank pins.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["bank_reset*"]
modes  = ["func"]
reason = "reset pipeline to the banks behind u_clk_reset; each bank registers rst_n at its edge"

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

# ---- Revision B ----------------------------------------------------------------
# The ECO may size, swap threshold voltages, buffer and move cells, so the
# netlist and the placement are not held. Ports, logic, clock tree, pins
# and outline stay those of revision A's routed top.
[frozen]
start  = "build/occ_validator/final/occ_validator.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision B is a timing ECO on revision A's routed database; logic, floorplan, macros, pins and clock tree are frozen"

# Sustained uncontended eight-write batches in a random bank order
[[goal]]
figure = "bench_random_order_commit_interval_cycles"
max    = 9.0
