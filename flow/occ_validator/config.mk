# ============================================================================
# config.mk : stock flow settings for the top level
# ============================================================================

export DESIGN_NAME     = occ_validator
export DESIGN_NICKNAME = occ_validator
export PLATFORM        = asap7

export OCC_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export OCC_ROOT     := $(abspath $(OCC_FLOW_DIR)/../..)

# ---- Netlist and constraints -----------------------------------------------
# The netlist comes from the synthesis make include, not from the stock
# synthesis step. Every flavour is loaded, so that any mix links.
export VERILOG_FILES = $(OCC_ROOT)/rtl/occ_validator.sv
export SDC_FILE      = $(OCC_ROOT)/constraints/occ_validator_func.sdc
export CORNER        = WC
export ASAP7_USE_VT  = RVT LVT SLVT

# Repair after the tree works at both corners, each with the bank's own view.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB_FAST)

# ---- Banks -----------------------------------------------------------------
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB_SLOW)

# ---- Floorplan -------------------------------------------------------------
export PRE_FLOORPLAN_TCL   = $(OCC_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(OCC_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export MACRO_PLACE_HALO    = 0 0
export PDN_TCL             = $(OCC_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(OCC_FLOW_DIR)/pins.tcl

# ---- Scan ------------------------------------------------------------------
# Flops become scan flops after the floorplan, except the two reset
# synchronizers, whose flops have an asynchronous reset that no scan flop
# has. The chains are stitched by place after global placement: seven on
# clk and one on reg_clk, on scan_in[39:32] and scan_out[39:32] (the banks
# hold the lower 32). A chain must not end on a synchronizer's first stage,
# since scan_out would then load it.
export POST_FLOORPLAN_TCL    = $(OCC_ROOT)/flow/scan/scan_replace.tcl
export SCAN_EXCLUDE          = u_clk_reset.* u_reg_reset.*
export POST_GLOBAL_PLACE_TCL = $(OCC_ROOT)/flow/scan/scan_stitch.tcl
export SCAN_CHAINS           = 8
export SCAN_FIRST            = 32
export SCAN_DOMAINS          = clk 7 reg_clk 1
export SCAN_NOT_LAST         = *.stage_one*

# ---- Placement -------------------------------------------------------------
export PLACE_DENSITY         = 0.40
export POST_DETAIL_PLACE_TCL = $(OCC_FLOW_DIR)/place.tcl

# ---- Clock tree ------------------------------------------------------------
# The stock repair after the tree is skipped: post_cts.tcl reads the SDC
# again once the tree stands, so that the port budgets count from the mean
# arrival of the built tree, and repairs then.
export PRE_CTS_TCL            = $(OCC_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(OCC_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC             = $(OCC_ROOT)/constraints/occ_validator_func.sdc

# Hold is padded to a small margin only: the routed tree and wires change
# the hold picture again, and the repair on the routes adds what is missing.
# Padding that outlives its need costs setup on the port paths.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 4

# ---- Global and detailed route ---------------------------------------------
export POST_GLOBAL_ROUTE_TCL = $(OCC_FLOW_DIR)/global_route.tcl
# In T19 the overflow still fell at the stock 30 rounds (106 tracks) and
# 25 were left on scattered single edges, so the router gets more rounds.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export POST_DETAIL_ROUTE_TCL = $(OCC_FLOW_DIR)/detail_route.tcl

# ---- Repair on the routes --------------------------------------------------
# Sign-off read hold 4.6 ps worse than the flow at a scan input in run T13,
# so the repair keeps 8 ps in hand.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 8

# ---- Final -----------------------------------------------------------------
# The bank's GDS is merged into the top's. Its memories are empty cells.
export PRE_FINAL_REPORT_TCL  = $(OCC_FLOW_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(OCC_FLOW_DIR)/final.tcl
export ADDITIONAL_GDS        = $(BANK_GDS)
export GDS_ALLOW_EMPTY       = fake.*

# ---- Reports ---------------------------------------------------------------
# The hooks write their own reports, so the stock metrics are left out.
export SKIP_REPORT_METRICS = 1

# ---- Routing layers --------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
