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

# ---- Placement -------------------------------------------------------------
export PLACE_DENSITY         = 0.40
export POST_DETAIL_PLACE_TCL = $(OCC_FLOW_DIR)/place.tcl

# ---- Clock tree ------------------------------------------------------------
export PRE_CTS_TCL = $(OCC_FLOW_DIR)/trunk.tcl

# ---- Routing layers --------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
