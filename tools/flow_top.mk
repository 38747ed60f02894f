# ============================================================================
# flow_top.mk : top level synthesis, floorplan, placement and early checks
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TOP_NAME      := occ_validator
TOP_BUILD     ?= build/$(TOP_NAME)
TOP_SYNTH     ?= build/synth/$(TOP_NAME)
TOP_NETLIST   ?= $(TOP_SYNTH)/$(TOP_NAME).v
BANK_LEF      ?= build/occ_bank/views/occ_bank.lef
BANK_LIB_SLOW ?= build/occ_bank/views/occ_bank_slow.lib
BANK_LIB_FAST ?= build/occ_bank/views/occ_bank_fast.lib
BANK_GDS      ?= build/occ_bank/views/occ_bank.gds
TOP_THREADS   ?= 4

GATESYN ?= gatesyn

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
	BANK_LEF=$(abspath $(BANK_LEF)) BANK_LIB_SLOW=$(abspath $(BANK_LIB_SLOW)) \
	BANK_LIB_FAST=$(abspath $(BANK_LIB_FAST)) BANK_GDS=$(abspath $(BANK_GDS))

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
	$(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/pins.tcl flow/scan/scan_replace.tcl
TOP_PLACE_INPUTS   := $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/config.mk $(TOP_FLOW)/place.tcl \
	flow/scan/scan_stitch.tcl
TOP_REPORT_INPUTS  := $(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_FLOW)/plan.tcl $(TOP_FLOW)/placed_report.tcl
TOP_ROUTE_INPUTS   := $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/congestion.tcl
TOP_PICTURE_INPUTS := $(TOP_PLACED) $(TOP_FLOW)/picture.tcl
TOP_CTS_INPUTS     := $(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(BANK_LIB_FAST) $(TOP_FLOW)/config.mk \
	$(TOP_FLOW)/plan.tcl $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/post_cts.tcl
TOP_GRT_INPUTS     := $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/config.mk $(TOP_FLOW)/global_route.tcl
TOP_DRT_INPUTS     := $(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW)/config.mk $(TOP_FLOW)/detail_route.tcl
TOP_ECO_INPUTS     := $(TOP_RESULTS)/5_route_routed.odb $(TOP_SDC) $(TOP_FLOW)/config.mk flow/common/eco.tcl \
	$(TOP_FLOW)/eco_slew.tcl
TOP_FINAL_INPUTS   := $(TOP_RESULTS)/5_route.odb $(BANK_GDS) $(TOP_FLOW)/config.mk \
	$(TOP_FLOW)/layer_rc.tcl $(TOP_FLOW)/final.tcl

$(eval $(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call top_stamp,place,$(TOP_PLACE_INPUTS)))
$(eval $(call top_stamp,report,$(TOP_REPORT_INPUTS)))
$(eval $(call top_stamp,route,$(TOP_ROUTE_INPUTS)))
$(eval $(call top_stamp,picture,$(TOP_PICTURE_INPUTS)))
$(eval $(call top_stamp,cts,$(TOP_CTS_INPUTS)))
$(eval $(call top_stamp,grt,$(TOP_GRT_INPUTS)))
$(eval $(call top_stamp,drt,$(TOP_DRT_INPUTS)))
$(eval $(call top_stamp,eco,$(TOP_ECO_INPUTS)))
$(eval $(call top_stamp,final,$(TOP_FINAL_INPUTS)))

# ---- Synthesis -------------------------------------------------------------
# design.json's sources without the bank's own, which stays a black box timed
# by its slow view.
TOP_ALL_RTL  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_RTL      := $(filter-out rtl/occ_bank%.sv rtl/occ_version_ram.sv rtl/occ_staging_ram.sv,$(TOP_ALL_RTL))
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SDC) $(BANK_LIB_SLOW) $(BANK_LEF) tools/synth.tcl

$(eval $(call top_stamp,synth,$(TOP_SYNTH_INPUTS)))

$(TOP_NETLIST): $(TOP_STAMPS)/synth.sum
	rm -rf $(TOP_SYNTH)
	mkdir -p $(TOP_SYNTH)
	SYNTH_TOP=$(TOP_NAME) SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_OUT=$(TOP_SYNTH) SYNTH_THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_MACRO_LIBS="$(BANK_LIB_SLOW)" SYNTH_MACRO_LEFS="$(BANK_LEF)" \
	  $(GATESYN) tools/synth.tcl > $(TOP_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(TOP_SYNTH)/synth.log || true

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

# ---- Clock tree, routing and GDS -------------------------------------------
# Each stage clears the results of the later ones, since the stock flow
# would otherwise take an old file for a new one.
TOP_FINAL := $(TOP_BUILD)/final

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sum
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.sum
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_route_routed.odb: $(TOP_STAMPS)/drt.sum
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(TOP_RESULTS)/5_route.odb $@

# The routed database stays as the router left it, and the repair on it
# writes the database that the final stage reads. A second pass mends the
# slew at bank inputs that the repair could not reach with a repeater.
$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/eco.sum
	rm -f $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/6_*
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	test -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/eco_slew.tcl) RUN_LOG_NAME_STEM=5_5_eco_slew \
	  || { rm -f $@; exit 1; }

$(TOP_FINAL)/$(TOP_NAME).def: $(TOP_STAMPS)/final.sum
	rm -rf $(TOP_FINAL) $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-finish
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/$(TOP_NAME).v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/$(TOP_NAME).sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/$(TOP_NAME).spef
	cp $(TOP_RESULTS)/6_final.def $@

$(TOP_FINAL)/$(TOP_NAME).gds: $(TOP_FINAL)/$(TOP_NAME).def
	rm -f $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_1_merged.gds
	$(TOP_ORFS) do-gds
	cp $(TOP_RESULTS)/6_final.gds $@

# ---- Views for chip integration --------------------------------------------
# One session a corner, from constraints without driving cells, as for the
# bank. The libraries of each corner are the platform's with the bank's own.
TOP_VIEWS      := $(TOP_BUILD)/views
TOP_CELL_LIBS  := $(foreach vt,L R SL,\
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)

$(TOP_VIEWS)/$(TOP_NAME).lef: $(TOP_FINAL)/$(TOP_NAME).gds $(TOP_FLOW)/abstract.tcl
	rm -rf $(TOP_VIEWS)
	mkdir -p $(TOP_VIEWS)
	sed '/set_driving_cell/d' $(TOP_SDC) > $(TOP_VIEWS)/view.sdc
	for corner in slow typical fast; do \
	  case $$corner in \
	    slow)    libs="$(TOP_CELL_LIBS) $(BANK_LIB_SLOW)" ;; \
	    typical) libs="$(subst _SS_,_TT_,$(TOP_CELL_LIBS)) $(dir $(BANK_LIB_SLOW))occ_bank_typical.lib" ;; \
	    fast)    libs="$(subst _SS_,_FF_,$(TOP_CELL_LIBS)) $(BANK_LIB_FAST)" ;; \
	  esac; \
	  env VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_ODB=$(TOP_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(TOP_FINAL)/$(TOP_NAME).spef VIEW_SDC=$(TOP_VIEWS)/view.sdc \
	  VIEW_LIB=$(TOP_VIEWS)/$(TOP_NAME)_$$corner.lib \
	  $$( [ $$corner = slow ] && echo VIEW_LEF=$@.new ) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYPNR) -exit -threads $(TOP_THREADS) $(TOP_FLOW)/abstract.tcl \
	    > $(TOP_VIEWS)/$$corner.log 2>&1 || { tail $(TOP_VIEWS)/$$corner.log; exit 1; }; \
	done
	mv $@.new $@

# laypnr draws no pictures, so openroad reads the placed DEF for this one.
$(TOP_PICTURE): $(TOP_STAMPS)/picture.sum
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) OPENROAD_EXE=$(OPENROAD) run \
		RUN_SCRIPT=$(abspath $(TOP_FLOW)/picture.tcl) RUN_LOG_NAME_STEM=3_picture \
		PICTURE_DEF=$(abspath $(TOP_PLACED)) PICTURE_PNG=$(abspath $@)

$(TOP_FINAL)/$(TOP_NAME).png: $(TOP_FINAL)/$(TOP_NAME).def $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) OPENROAD_EXE=$(OPENROAD) run \
		RUN_SCRIPT=$(abspath $(TOP_FLOW)/picture.tcl) RUN_LOG_NAME_STEM=6_picture \
		PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@)

# ---- Route demand maps -----------------------------------------------------
# Guides of the global route after its repairs, binned into demand maps and
# the demand at the strip's busiest cut and on M7 over the north banks.
TOP_ROUTE_MAP := $(TOP_BUILD)/route_map

$(TOP_REPORTS)/5_route_guides.txt: $(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW)/route_demand.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/route_demand.tcl) \
		RUN_LOG_NAME_STEM=5_route_demand

$(TOP_ROUTE_MAP)/demand.txt: $(TOP_REPORTS)/5_route_guides.txt $(TOP_FINAL)/$(TOP_NAME).def \
		$(TOP_FLOW)/route_map.py
	mkdir -p $(@D)
	python3 $(TOP_FLOW)/route_map.py $< $(TOP_FINAL)/$(TOP_NAME).def \
		--picture $(@D)/$(TOP_NAME)_route > $@.new
	mv $@.new $@
	cat $@

# ---- Targets ---------------------------------------------------------------
.PHONY: synth-occ_validator top-floorplan top-place top-report top-congestion top-picture top-early \
	top-early-synth top-cts top-grt top-route top-eco top-final top-gds top-final-picture top-views \
	top-route-map FORCE
synth-occ_validator: $(TOP_NETLIST)
top-floorplan:  $(TOP_RESULTS)/2_floorplan.odb
top-place:      $(TOP_RESULTS)/3_place.odb
top-report:     $(TOP_PLACED)
top-congestion: $(TOP_REPORTS)/3_congestion.rpt
top-picture:    $(TOP_PICTURE)
top-cts:        $(TOP_RESULTS)/4_cts.odb
top-grt:        $(TOP_RESULTS)/5_1_grt.odb
top-route:      $(TOP_RESULTS)/5_route_routed.odb
top-eco:        $(TOP_RESULTS)/5_route.odb
top-final:      $(TOP_FINAL)/$(TOP_NAME).def
top-gds:        $(TOP_FINAL)/$(TOP_NAME).gds
top-final-picture: $(TOP_FINAL)/$(TOP_NAME).png
top-views:      $(TOP_VIEWS)/$(TOP_NAME).lef
top-route-map:  $(TOP_ROUTE_MAP)/demand.txt

# TOP_SIGNOFF_ARGS takes, for one, -D bank_views=DIR for a copy of the views.
TOP_SIGNOFF_ARGS ?=

top-early: $(TOP_PLACED)
	signoff run signoff/$(TOP_NAME).toml -j $(TOP_THREADS) $(TOP_SIGNOFF_ARGS) \
		--early $(TOP_PLACED) --out $(TOP_BUILD)/early

top-early-synth: $(TOP_NETLIST)
	signoff run signoff/$(TOP_NAME).toml -j $(TOP_THREADS) $(TOP_SIGNOFF_ARGS) \
		--early $(TOP_NETLIST) --out $(TOP_BUILD)/early_synth

FORCE:

# ---- Added cells of the top ------------------------------------------------
# The cells that the layout added to the synthesized top, counted by stage,
# by the net behind each repair buffer and by the path behind each hold
# buffer, with the clock arrivals of flat timing. One tool run at a time.
# ADDED_SPEF names the folder of sign-off's SS.spef and FF.spef.
ADDED_OUT     ?= $(TOP_BUILD)/added_cells
ADDED_SPEF    ?= build/signoff/$(TOP_NAME)/parasitics
ADDED_THREADS ?= 4
ADDED_STAGES  := 2_floorplan 3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt 5_route_routed 5_route 6_final
ADDED_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(BANK_LEF)
ADDED_BANK_slow := $(BANK_LIB_SLOW)
ADDED_BANK_fast := $(BANK_LIB_FAST)

# The sequential libraries are flat timing's run-time copies, which time the
# clock gates as sign-off does.
# $(call added_libs,slow or fast,SS or FF)
added_libs = $(foreach vt,RVT LVT SLVT,\
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
               $(ADDED_OUT)/flat/liberty/$(1)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz) $(ADDED_BANK_$(1))

# $(call added_run,log,variables)
added_run = env $(2) $(LAYPNR) -exit -no_splash -threads $(ADDED_THREADS) $(TOP_FLOW)/added_cells.tcl \
  > $(ADDED_OUT)/$(1).log 2>&1 || { tail -20 $(ADDED_OUT)/$(1).log; exit 1; }

# $(call added_timing,slow or fast,func or shift,SS or FF,classes)
added_timing = $(call added_run,$(1)_$(2),ADDED_STEP=timing ADDED_OUT=$(ADDED_OUT) ADDED_CORNER=$(1) \
  ADDED_MODE=$(2) ADDED_NETLIST=$(TOP_FINAL)/$(TOP_NAME).v ADDED_SPEF=$(ADDED_SPEF)/$(3).spef \
  ADDED_ROOT=$(CURDIR) ADDED_LIBS="$(call added_libs,$(1),$(3))" ADDED_CLASSES=$(4))

ADDED_PYTHON = python3 $(TOP_FLOW)/added_cells.py --folder $(ADDED_OUT) \
  --synthesis $(TOP_RESULTS)/1_2_yosys.v --final-def $(TOP_FINAL)/$(TOP_NAME).def

.PHONY: top-added-cells
top-added-cells: $(TOP_FINAL)/$(TOP_NAME).def
	rm -rf $(ADDED_OUT)
	mkdir -p $(ADDED_OUT)
	$(MAKE) --no-print-directory -f tools/flat.mk flat-timing FLAT_OUT=$(ADDED_OUT)/flat FLAT_THREADS=$(ADDED_THREADS)
	for stage in $(ADDED_STAGES); do \
	  $(call added_run,stage_$$stage,ADDED_STEP=cells ADDED_DB=$(TOP_RESULTS)/$$stage.odb \
	    ADDED_OUT=$(ADDED_OUT)/stage_$$stage.txt); \
	done
	$(call added_run,final_cells,ADDED_STEP=cells ADDED_PINS=1 ADDED_DEF=$< ADDED_LEFS="$(ADDED_LEFS)" \
	  ADDED_OUT=$(ADDED_OUT)/final_cells.txt)
	$(call added_timing,fast,func,FF,)
	$(call added_timing,fast,shift,FF,)
	$(ADDED_PYTHON) classes
	$(call added_timing,slow,func,SS,$(ADDED_OUT)/hold_classes.txt)
	$(ADDED_PYTHON) summary --flat $(ADDED_OUT)/flat
