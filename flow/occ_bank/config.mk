# ============================================================================
# config.mk : stock flow settings of the bank partition
# ============================================================================

export DESIGN_NAME     = occ_bank
export DESIGN_NICKNAME = occ_bank
export PLATFORM        = asap7

# ---- Libraries -------------------------------------------------------------
# RVT first, so that taps, ties and the clock tree stay on RVT.
export ASAP7_USE_VT = RVT LVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The memories have one typical view, which serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export GDS_ALLOW_EMPTY = fake.*

# ---- Synthesis -------------------------------------------------------------
# The netlist and its constraints are put into the results folder before
# the first stage, so the stock synthesis step never runs.
export SDC_FILE      = constraints/occ_bank_func.sdc
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# ---- Floorplan -------------------------------------------------------------
# Outline from the first synthesis (bank partition implementation, 2.1).
export DIE_AREA  = 0 0 138.024 115.56
export CORE_AREA = 1.08 1.08 136.944 114.48

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# The pin plan goes in as FOOTPRINT_TCL, which also keeps the stock pin
# placer from moving the pins again after global placement.
export FOOTPRINT_TCL       = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export TAPCELL_TCL         = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# ---- Placement -------------------------------------------------------------
export PLACE_DENSITY                 = 0.60
export POST_GLOBAL_PLACE_TCL         = $(DESIGN_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL         = $(DESIGN_DIR)/checks.tcl

export SCAN_CHAINS = 4
