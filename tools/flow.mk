# ============================================================================
# flow.mk : tool commands of the synthesis, layout and equivalence steps
# ============================================================================

# Included by the top Makefile and run from the project's root. A stage is
# redone when the content of its inputs or settings changes: each stage has
# a stamp that holds their hashes and is rewritten only when these differ.

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_CORES   ?= 8

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
EQ_EXE    ?= eqcheck

# ---- Stamps ----------------------------------------------------------------
# $(call stage_stamp,words,files): the stamp of the target, rewritten only if
# the settings or a file's content changed.
define stage_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(@F) changed"; fi
endef

.PHONY: flow-always
flow-always:

# ============================================================================
# Bank partition
# ============================================================================

BANK_TOP   = occ_bank
BANK_BUILD = build/occ_bank

# Packages first; the memories' own models stay out of synthesis.
BANK_RTL ?= rtl/occ_pkg.sv rtl/occ_bank_pkg.sv \
            $(filter-out rtl/occ_bank_pkg.sv,$(sort $(wildcard rtl/occ_bank*.sv))) \
            rtl/occ_version_ram.sv rtl/occ_staging_ram.sv rtl/occ_clock_gate.sv
BANK_SDC  = constraints/occ_bank_func.sdc constraints/occ_bank_common.tcl

BANK_LIBS = $(foreach vt,L R,\
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
BANK_MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ---- Synthesis -------------------------------------------------------------
BANK_SYNTH   = $(BANK_BUILD)/synth
BANK_NETLIST = $(BANK_SYNTH)/$(BANK_TOP).v

.PHONY: synth-occ_bank
synth-occ_bank: $(BANK_NETLIST)

$(BANK_BUILD)/synth.stamp: flow-always
	$(call stage_stamp,$(shell $(SYNTH_EXE) --version) $(BANK_RTL) threads=$(FLOW_CORES),\
	  $(BANK_RTL) $(BANK_SDC) tools/synth.tcl)

$(BANK_NETLIST): $(BANK_BUILD)/synth.stamp
	rm -rf $(BANK_SYNTH)
	mkdir -p $(BANK_SYNTH)
	SYNTH_TOP=$(BANK_TOP) SYNTH_RTL="$(BANK_RTL)" SYNTH_SDC=constraints/occ_bank_func.sdc \
	SYNTH_OUT=$(BANK_SYNTH) SYNTH_THREADS=$(FLOW_CORES) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(SYNTH_EXE) tools/synth.tcl > $(BANK_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(BANK_BUILD)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(BANK_BUILD)/synth.log || true

# ---- Layout through placement (stock flow) ---------------------------------
# The stock flow runs its own steps unconditionally (do-*); the stamps here
# decide what is redone. DFFHQx4 stays out of repair, since it has no scan
# twin, and the platform would overwrite a setting in the design's file.
# The platform bars every cell of less than unit drive (*xp*). The hold
# cells HB1xp67 to HB4xp67 are freed from that: each does the work of two to
# four buffers at the memory inputs and the ports, where hold repair would
# otherwise crowd the pin faces.
BANK_CONFIG  = flow/occ_bank/config.mk
BANK_WORK    = $(BANK_BUILD)/orfs
BANK_RESULTS = $(BANK_WORK)/results/asap7/$(BANK_TOP)/base
BANK_LOGS    = $(BANK_WORK)/logs/asap7/$(BANK_TOP)/base
BANK_REPORTS = $(BANK_WORK)/reports/asap7/$(BANK_TOP)/base
BANK_DONT_USE = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* \
                *xp75_ASAP7* AOI31xp67* OAI31xp67* INVxp67* NAND2xp67* NOR2xp67* \
                SDF* ICG* DFFHQx4* DFFLQx4*

BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(BANK_CONFIG) \
            WORK_HOME=$(CURDIR)/$(BANK_WORK) OPENROAD_EXE=$(PNR_EXE) \
            NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(BANK_DONT_USE)"

BANK_FLOORPLAN_FILES = $(BANK_NETLIST) $(BANK_SDC) $(BANK_CONFIG) \
                       flow/occ_bank/pins.tcl flow/occ_bank/floorplan.tcl \
                       flow/occ_bank/macros.tcl flow/occ_bank/tapcell.tcl \
                       flow/occ_bank/pdn.tcl flow/scan/scan_replace.tcl
BANK_PLACE_FILES = $(BANK_RESULTS)/2_floorplan.odb $(BANK_RESULTS)/2_floorplan.sdc $(BANK_CONFIG) \
                   flow/occ_bank/place.tcl flow/occ_bank/checks.tcl \
                   flow/scan/scan_stitch.tcl

.PHONY: floorplan-occ_bank place-occ_bank
floorplan-occ_bank: $(BANK_RESULTS)/2_floorplan.odb
place-occ_bank: $(BANK_BUILD)/placed.def

$(BANK_BUILD)/floorplan.stamp: $(BANK_NETLIST) flow-always
	$(call stage_stamp,$(shell $(PNR_EXE) -version 2>&1 | tail -1) $(BANK_DONT_USE),$(BANK_FLOORPLAN_FILES))

# A new floorplan clears every later stage, so their stamps go too.
BANK_LATER_STAMPS = $(addprefix $(BANK_BUILD)/,place.stamp cts.stamp grt.stamp route.stamp \
                      eco.stamp final.stamp views.stamp eqcheck_final.stamp)

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_BUILD)/floorplan.stamp
	rm -rf $(BANK_WORK) $(BANK_LATER_STAMPS)
	mkdir -p $(BANK_RESULTS)
	cp $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v
	cp constraints/occ_bank_func.sdc $(BANK_RESULTS)/1_2_yosys.sdc
	$(BANK_ORFS) do-1_synth
	@if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(BANK_LOGS)/1_synth.log; then \
	  echo "constraints: the names above match nothing in the netlist"; exit 1; fi
	$(BANK_ORFS) do-floorplan

$(BANK_BUILD)/place.stamp: $(BANK_RESULTS)/2_floorplan.odb flow-always
	$(call stage_stamp,$(BANK_DONT_USE),$(BANK_PLACE_FILES))

$(BANK_BUILD)/placed.def: $(BANK_BUILD)/place.stamp
	rm -f $(BANK_RESULTS)/3_* $(BANK_BUILD)/placed.def
	$(BANK_ORFS) do-place
	cp $(BANK_RESULTS)/3_place.def $@

# ---- Equivalence with the RTL ----------------------------------------------
# eqcheck refuses inputs reached through a link or lying in its working
# folder, so it runs in the real build folder with its inputs one below.
# Scan outputs leave both sides; scan_en is held low.
# $(call bank_eqcheck,folder,database)
BANK_EQ_LIBS = $(BANK_LIBS) $(BANK_MEMORY_LIBS)
BANK_EQ_WALL ?= 1800

define bank_eqcheck
	rm -rf $(1)
	mkdir -p $(1)/in
	cp -r $(BANK_SYNTH)/stages $(1)/in/stages
	$(SYNTH_EXE) ref --top $(BANK_TOP) $(addprefix --lib ,$(BANK_EQ_LIBS)) \
	  --remove-port scan_out --findings $(1)/in/ref.found \
	  -o $(1)/in/ref.v $(BANK_RTL) > $(1)/ref.log 2>&1 \
	  || { tail $(1)/ref.log; exit 1; }
	EQ_ODB=$(2) EQ_NETLIST=$(1)/in/net.v \
	  $(PNR_EXE) -exit tools/hooks/eqcheck_netlist.tcl > $(1)/netlist.log 2>&1 \
	  || { tail $(1)/netlist.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(BANK_TOP)'"; \
	  echo "verilog_design2_top: '$(BANK_TOP)'"; \
	  echo "liberty_files:"; \
	  for library in $(BANK_EQ_LIBS); do echo "  - '$$library'"; done; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_CORES)"; \
	  echo "budget_wall_s: $(BANK_EQ_WALL)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQ_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E 'Verdict' run.log; exit $$status
	touch $(1)/passed
endef

BANK_EQ       = $(BANK_BUILD)/eqcheck
BANK_EQ_FINAL = $(BANK_BUILD)/eqcheck_final

.PHONY: equivalence-occ_bank equivalence-final-occ_bank
equivalence-occ_bank: $(BANK_EQ)/passed
equivalence-final-occ_bank: $(BANK_EQ_FINAL)/passed

$(BANK_BUILD)/eqcheck.stamp: $(BANK_BUILD)/placed.def flow-always
	$(call stage_stamp,$(shell $(EQ_EXE) --version 2>&1 | head -1) $(BANK_RTL),\
	  $(BANK_RTL) $(BANK_RESULTS)/3_place.odb tools/hooks/eqcheck_netlist.tcl)

$(BANK_EQ)/passed: $(BANK_BUILD)/eqcheck.stamp
	$(call bank_eqcheck,$(BANK_EQ),$(BANK_RESULTS)/3_place.odb)

# ---- Clock tree and repair -------------------------------------------------
BANK_CTS_FILES = $(BANK_RESULTS)/3_place.odb $(BANK_RESULTS)/3_place.sdc $(BANK_CONFIG) $(BANK_SDC) \
                 flow/occ_bank/clock_tree.tcl flow/occ_bank/post_cts.tcl

.PHONY: cts-occ_bank
cts-occ_bank: $(BANK_RESULTS)/4_cts.odb

$(BANK_BUILD)/cts.stamp: $(BANK_BUILD)/placed.def flow-always
	$(call stage_stamp,$(BANK_DONT_USE),$(BANK_CTS_FILES))

$(BANK_RESULTS)/4_cts.odb: $(BANK_BUILD)/cts.stamp
	rm -f $(BANK_RESULTS)/4_* $(BANK_BUILD)/grt.stamp
	$(BANK_ORFS) do-cts

# ---- Global route ----------------------------------------------------------
BANK_GRT_FILES = $(BANK_RESULTS)/4_cts.odb $(BANK_RESULTS)/4_cts.sdc $(BANK_CONFIG) \
                 flow/occ_bank/global_route.tcl

.PHONY: grt-occ_bank
grt-occ_bank: $(BANK_RESULTS)/5_1_grt.odb

$(BANK_BUILD)/grt.stamp: $(BANK_RESULTS)/4_cts.odb flow-always
	$(call stage_stamp,$(BANK_DONT_USE),$(BANK_GRT_FILES))

$(BANK_RESULTS)/5_1_grt.odb: $(BANK_BUILD)/grt.stamp
	rm -f $(BANK_RESULTS)/5_* $(BANK_BUILD)/route.stamp
	$(BANK_ORFS) do-5_1_grt

# ---- Detailed route and fillers --------------------------------------------
BANK_ROUTE_FILES = $(BANK_RESULTS)/5_1_grt.odb $(BANK_RESULTS)/5_1_grt.sdc $(BANK_CONFIG) \
                   flow/occ_bank/detail_route.tcl

.PHONY: route-occ_bank
route-occ_bank: $(BANK_RESULTS)/5_route_routed.odb

$(BANK_BUILD)/route.stamp: $(BANK_RESULTS)/5_1_grt.odb flow-always
	$(call stage_stamp,$(BANK_DONT_USE),$(BANK_ROUTE_FILES))

$(BANK_RESULTS)/5_route_routed.odb: $(BANK_BUILD)/route.stamp
	rm -f $(BANK_RESULTS)/5_2_* $(BANK_RESULTS)/5_3_* $(BANK_RESULTS)/5_route* $(BANK_BUILD)/final.stamp
	$(BANK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(BANK_RESULTS)/5_route.odb $@

# ---- Repair on the routes --------------------------------------------------
# The routed database stays as the router left it, and the repair on it
# writes the database that the final stage reads.
BANK_ECO_FILES = $(BANK_RESULTS)/5_route_routed.odb $(BANK_CONFIG) $(BANK_SDC) flow/common/eco.tcl

.PHONY: eco-occ_bank
eco-occ_bank: $(BANK_RESULTS)/5_route.odb

$(BANK_BUILD)/eco.stamp: $(BANK_RESULTS)/5_route_routed.odb flow-always
	$(call stage_stamp,$(BANK_DONT_USE),$(BANK_ECO_FILES))

$(BANK_RESULTS)/5_route.odb: $(BANK_BUILD)/eco.stamp
	rm -f $(BANK_RESULTS)/5_route.odb $(BANK_BUILD)/final.stamp
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $@

# ---- Final database, netlist and reports -----------------------------------
# The stock final step writes the database and DEF before it extracts, then
# final.tcl times each corner on its own reading of the SPEF. Sign-off gets
# the DEF, which OpenROAD can read.
BANK_FINAL = $(BANK_BUILD)/final
BANK_FINAL_FILES = $(BANK_RESULTS)/5_route.odb $(BANK_RESULTS)/5_route.sdc $(BANK_CONFIG) \
                   flow/occ_bank/final.tcl

.PHONY: final-occ_bank gds-occ_bank
final-occ_bank: $(BANK_FINAL)/$(BANK_TOP).def
gds-occ_bank: $(BANK_FINAL)/$(BANK_TOP).gds

$(BANK_BUILD)/final.stamp: $(BANK_RESULTS)/5_route.odb flow-always
	$(call stage_stamp,$(BANK_DONT_USE),$(BANK_FINAL_FILES))

$(BANK_FINAL)/$(BANK_TOP).def: $(BANK_BUILD)/final.stamp
	rm -rf $(BANK_FINAL) $(BANK_RESULTS)/6_*
	$(BANK_ORFS) do-finish
	mkdir -p $(BANK_FINAL)
	cp $(BANK_RESULTS)/6_final.v $(BANK_RESULTS)/6_final.sdc $(BANK_RESULTS)/6_final.spef $(BANK_FINAL)/
	cp $(BANK_RESULTS)/6_final.def $@

$(BANK_FINAL)/$(BANK_TOP).gds: $(BANK_FINAL)/$(BANK_TOP).def
	rm -f $(BANK_RESULTS)/6_final.gds $(BANK_RESULTS)/6_1_merged.gds
	$(BANK_ORFS) do-gds
	cp $(BANK_RESULTS)/6_final.gds $@

# ---- Equivalence of the final netlist ---------------------------------------
$(BANK_BUILD)/eqcheck_final.stamp: $(BANK_FINAL)/$(BANK_TOP).def flow-always
	$(call stage_stamp,$(shell $(EQ_EXE) --version 2>&1 | head -1) $(BANK_RTL),\
	  $(BANK_RTL) $(BANK_RESULTS)/6_final.odb tools/hooks/eqcheck_netlist.tcl)

$(BANK_EQ_FINAL)/passed: $(BANK_BUILD)/eqcheck_final.stamp
	$(call bank_eqcheck,$(BANK_EQ_FINAL),$(BANK_RESULTS)/6_final.odb)

# ---- Views for the top -----------------------------------------------------
# One session a corner, from constraints without driving cells: the timing
# model would count the driver into every arc, and with several corners
# loaded the fast view would take the slow clock-to-output. The views come
# from the routed bank with its extracted wires.
BANK_VIEWS = $(BANK_BUILD)/views
BANK_TYPICAL_LIBS = $(subst _SS_,_TT_,$(BANK_LIBS))
BANK_FAST_LIBS    = $(subst _SS_,_FF_,$(BANK_LIBS))

.PHONY: views-occ_bank
views-occ_bank: $(BANK_VIEWS)/$(BANK_TOP).lef

$(BANK_BUILD)/views.stamp: $(BANK_FINAL)/$(BANK_TOP).gds flow-always
	$(call stage_stamp,views,$(BANK_RESULTS)/6_final.odb $(BANK_FINAL)/6_final.spef \
	  $(BANK_FINAL)/$(BANK_TOP).gds $(BANK_SDC) flow/occ_bank/abstract.tcl)

$(BANK_VIEWS)/$(BANK_TOP).lef: $(BANK_BUILD)/views.stamp
	rm -rf $(BANK_VIEWS)
	mkdir -p $(BANK_VIEWS)
	sed -e '/^source constraints\/occ_bank_common.tcl/{r constraints/occ_bank_common.tcl' -e 'd}' \
	  constraints/occ_bank_func.sdc | sed '/set_driving_cell/d' > $(BANK_VIEWS)/view.sdc
	for corner in slow typical fast; do \
	  case $$corner in \
	    slow)    libs="$(BANK_LIBS)" ;; \
	    typical) libs="$(BANK_TYPICAL_LIBS)" ;; \
	    fast)    libs="$(BANK_FAST_LIBS)" ;; \
	  esac; \
	  env VIEW_CORNER=$$corner VIEW_LIBS="$$libs $(BANK_MEMORY_LIBS)" \
	  VIEW_ODB=$(BANK_RESULTS)/6_final.odb VIEW_SPEF=$(BANK_FINAL)/6_final.spef \
	  VIEW_SDC=$(BANK_VIEWS)/view.sdc VIEW_LIB=$(BANK_VIEWS)/$(BANK_TOP)_$$corner.lib \
	  $$( [ $$corner = slow ] && echo VIEW_LEF=$@.new ) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_EXE) -exit -threads $(FLOW_CORES) flow/occ_bank/abstract.tcl \
	    > $(BANK_VIEWS)/$$corner.log 2>&1 \
	    || { tail $(BANK_VIEWS)/$$corner.log; exit 1; }; \
	done
	cp $(BANK_FINAL)/$(BANK_TOP).gds $(BANK_VIEWS)/
	mv $@.new $@

# ---- Picture ---------------------------------------------------------------
# OpenROAD draws the routed DEF; PICTURE_AREA="x0 y0 x1 y1" zooms in.
.PHONY: picture-occ_bank
picture-occ_bank: $(BANK_FINAL)/$(BANK_TOP).png

# $(call bank_picture,def,png)
define bank_picture
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	QT_QPA_PLATFORM=offscreen openroad -exit -threads $(FLOW_CORES) flow/occ_bank/picture.tcl \
	  > $(2).log 2>&1 || { tail $(2).log; exit 1; }
endef

$(BANK_FINAL)/$(BANK_TOP).png: $(BANK_FINAL)/$(BANK_TOP).def flow/occ_bank/picture.tcl
	$(call bank_picture,$<,$@)

# ---- Sign-off --------------------------------------------------------------
# Every check of the bank, both modes. SIGNOFF_ONLY narrows a run between
# layouts; such a run goes to its own folder. SIGNOFF_ARGS=--record renews
# the bank's row of figures in runs/signoff.csv.
SIGNOFF_EXE  ?= signoff
SIGNOFF_ONLY ?=
SIGNOFF_ARGS ?=

.PHONY: signoff-occ_bank
signoff-occ_bank: $(BANK_FINAL)/$(BANK_TOP).gds $(BANK_VIEWS)/$(BANK_TOP).lef
ifeq ($(SIGNOFF_ONLY),)
	$(SIGNOFF_EXE) run signoff/occ_bank.toml $(SIGNOFF_ARGS)
else
	$(SIGNOFF_EXE) run signoff/occ_bank.toml --only $(SIGNOFF_ONLY) $(SIGNOFF_ARGS) \
	  --out build/occ_bank/signoff_$(subst $(comma),_,$(SIGNOFF_ONLY))
endif

comma := ,
