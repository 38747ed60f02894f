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
# About 4,000 hold cells come after placement, most of them at the memory
# faces and the ports. The placer swells cells until routing demand is 90%
# of capacity, not 100%, to leave their wires room.
export GLOBAL_PLACEMENT_ARGS         = -routability_target_rc_metric 0.9
export POST_GLOBAL_PLACE_TCL         = $(DESIGN_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL         = $(DESIGN_DIR)/checks.tcl

export SCAN_CHAINS = 4

# ---- Clock tree ------------------------------------------------------------
# The stock repair after the tree is skipped: post_cts.tcl reads the SDC
# again once the tree stands, so that the port budgets count from the mean
# arrival of the built tree, and repairs then.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(DESIGN_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/post_cts.tcl
export TIMING_SDC             = constraints/occ_bank_func.sdc

# A BUFx12 tree with a bound on skew, which the builder would otherwise
# spend on data paths. 30 ps keeps the port registers well inside the
# 50 ps that sign-off allows them around the mean arrival.
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_R -root_buf BUFx12_ASAP7_75t_R \
                  -max_skew 30

export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# ---- Global route ----------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl

# ---- Reports ---------------------------------------------------------------
# The hooks write their own reports, so the stock metrics are left out.
export SKIP_REPORT_METRICS = 1

# ---- Detailed route and fillers --------------------------------------------
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/detail_route.tcl

# ---- Repair on the routes --------------------------------------------------
# Hold inside a bank reads a few ps worse in flat timing than alone, so the
# bank keeps more of it in hand than the top.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 8

# ---- Final -----------------------------------------------------------------
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final.tcl
