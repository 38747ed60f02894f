# ============================================================================
# flow_top.mk : top level floorplan, placement and early checks
# ============================================================================

TOP_NAME      := occ_validator
TOP_BUILD     ?= build/$(TOP_NAME)
TOP_NETLIST   ?= build/synth/$(TOP_NAME)/$(TOP_NAME).v
BANK_LEF      ?= build/occ_bank/views/occ_bank.lef
BANK_LIB_SLOW ?= build/occ_bank/views/occ_bank_slow.lib
TOP_THREADS   ?= 4

TOP_FLOW    := flow/$(TOP_NAME)
TOP_SDC     := constraints/$(TOP_NAME)_func.sdc
TOP_RESULTS := $(TOP_BUILD)/results/asap7/$(TOP_NAME)/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/$(TOP_NAME)/base
TOP_STAMPS  := $(TOP_BUILD)/stamps
TOP_PLACED  := $(TOP_BUILD)/$(TOP_NAME)_placed.def
TOP_PICTURE := $(TOP_BUILD)/$(TOP_NAME)_placed.png

LAYPNR   := /usr/local/bin/laypnr
OPENROAD := $(shell command -v openroad)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
	WORK_HOME=$(abspath $(TOP_BUILD)) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) \
	BANK_LEF=$(abspath $(BANK_LEF)) BANK_LIB_SLOW=$(abspath $(BANK_LIB_SLOW))

# ---- Content checksums -----------------------------------------------------
# A stage reruns when the content of one of its inputs changes, not its date.
# Each stage depends on a checksum file, which is rewritten only when the sum
# of the stage's inputs differs from the one it holds.
define top_stamp
$(TOP_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

TOP_FLOORPLAN_INPUTS := $(TOP_NETLIST) $(BANK_LEF) $(BANK_LIB_SLOW) $(TOP_SDC) \
	$(TOP_FLOW)/config.mk $(TOP_FLOW)/plan.tcl $(TOP_FLOW)/floorplan.tcl \
	$(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/pins.tcl
TOP_PLACE_INPUTS   := $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/config.mk $(TOP_FLOW)/place.tcl
TOP_REPORT_INPUTS  := $(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_FLOW)/plan.tcl $(TOP_FLOW)/placed_report.tcl
TOP_ROUTE_INPUTS   := $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/congestion.tcl
TOP_PICTURE_INPUTS := $(TOP_PLACED) $(TOP_FLOW)/picture.tcl

$(eval $(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call top_stamp,place,$(TOP_PLACE_INPUTS)))
$(eval $(call top_stamp,report,$(TOP_REPORT_INPUTS)))
$(eval $(call top_stamp,route,$(TOP_ROUTE_INPUTS)))
$(eval $(call top_stamp,picture,$(TOP_PICTURE_INPUTS)))

# ---- Floorplan -------------------------------------------------------------
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sum
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan

# ---- Placement -------------------------------------------------------------
$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sum
	$(TOP_ORFS) do-place

# ---- Placed timing, global route and picture -------------------------------
$(TOP_PLACED): $(TOP_STAMPS)/report.sum
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/placed_report.tcl) \
		RUN_LOG_NAME_STEM=3_placed_report TOP_PLACED=$(abspath $@)

$(TOP_REPORTS)/3_congestion.rpt: $(TOP_STAMPS)/route.sum
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/congestion.tcl) \
		RUN_LOG_NAME_STEM=3_congestion

# laypnr draws no pictures, so openroad reads the placed DEF for this one.
$(TOP_PICTURE): $(TOP_STAMPS)/picture.sum
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) OPENROAD_EXE=$(OPENROAD) run \
		RUN_SCRIPT=$(abspath $(TOP_FLOW)/picture.tcl) RUN_LOG_NAME_STEM=3_picture \
		TOP_PLACED=$(abspath $(TOP_PLACED)) TOP_PICTURE=$(abspath $@)

# ---- Targets ---------------------------------------------------------------
.PHONY: top-floorplan top-place top-report top-congestion top-picture top-early FORCE
top-floorplan:  $(TOP_RESULTS)/2_floorplan.odb
top-place:      $(TOP_RESULTS)/3_place.odb
top-report:     $(TOP_PLACED)
top-congestion: $(TOP_REPORTS)/3_congestion.rpt
top-picture:    $(TOP_PICTURE)

top-early: $(TOP_PLACED)
	signoff run signoff/$(TOP_NAME).toml -j $(TOP_THREADS) --early $(TOP_PLACED) --out $(TOP_BUILD)/early

FORCE:
