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
export PRE_CTS_TCL = $(OCC_FLOW_DIR)/trunk.tcl

# ---- Routing layers --------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
