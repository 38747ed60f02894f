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
BANK_CONFIG  = flow/occ_bank/config.mk
BANK_WORK    = $(BANK_BUILD)/orfs
BANK_RESULTS = $(BANK_WORK)/results/asap7/$(BANK_TOP)/base
BANK_LOGS    = $(BANK_WORK)/logs/asap7/$(BANK_TOP)/base
BANK_REPORTS = $(BANK_WORK)/reports/asap7/$(BANK_TOP)/base
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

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

# A new floorplan clears the placement, so its stamp goes too.
$(BANK_RESULTS)/2_floorplan.odb: $(BANK_BUILD)/floorplan.stamp
	rm -rf $(BANK_WORK) $(BANK_BUILD)/place.stamp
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

# ---- Equivalence of the placed netlist with the RTL ------------------------
# eqcheck refuses inputs reached through a link or lying in its working
# folder, so it runs in the real build folder with its inputs one below.
# Scan outputs leave both sides; scan_en is held low.
BANK_EQ     = $(BANK_BUILD)/eqcheck
BANK_EQ_LIBS = $(BANK_LIBS) $(BANK_MEMORY_LIBS)
BANK_EQ_WALL ?= 1800

.PHONY: eqcheck-occ_bank
eqcheck-occ_bank: $(BANK_EQ)/passed

$(BANK_BUILD)/eqcheck.stamp: $(BANK_BUILD)/placed.def flow-always
	$(call stage_stamp,$(shell $(EQ_EXE) --version 2>&1 | head -1) $(BANK_RTL),\
	  $(BANK_RTL) $(BANK_RESULTS)/3_place.odb tools/hooks/eqcheck_netlist.tcl)

$(BANK_EQ)/passed: $(BANK_BUILD)/eqcheck.stamp
	rm -rf $(BANK_EQ)
	mkdir -p $(BANK_EQ)/in
	cp -r $(BANK_SYNTH)/stages $(BANK_EQ)/in/stages
	$(SYNTH_EXE) ref --top $(BANK_TOP) $(addprefix --lib ,$(BANK_EQ_LIBS)) \
	  --remove-port scan_out --findings $(BANK_EQ)/in/ref.found \
	  -o $(BANK_EQ)/in/ref.v $(BANK_RTL) > $(BANK_EQ)/ref.log 2>&1 \
	  || { tail $(BANK_EQ)/ref.log; exit 1; }
	EQ_ODB=$(BANK_RESULTS)/3_place.odb EQ_NETLIST=$(BANK_EQ)/in/net.v \
	  $(PNR_EXE) -exit tools/hooks/eqcheck_netlist.tcl > $(BANK_EQ)/netlist.log 2>&1 \
	  || { tail $(BANK_EQ)/netlist.log; exit 1; }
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
	  echo "log_file: 'eqcheck.log'"; } > $(BANK_EQ)/job.yaml
	cd $$(realpath $(BANK_EQ)) && $(EQ_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E 'Verdict' run.log; exit $$status
	touch $@

# ---- Views for the top -----------------------------------------------------
# One session a corner, from constraints without driving cells: the timing
# model would count the driver into every arc, and with both corners loaded
# the fast view would take the slow clock-to-output.
BANK_VIEWS = $(BANK_BUILD)/views
BANK_FAST_LIBS = $(foreach vt,L R,\
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib \
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz)

.PHONY: views-occ_bank
views-occ_bank: $(BANK_VIEWS)/$(BANK_TOP).lef

$(BANK_BUILD)/views.stamp: $(BANK_BUILD)/placed.def flow-always
	$(call stage_stamp,views,$(BANK_RESULTS)/3_place.odb $(BANK_SDC) flow/occ_bank/abstract.tcl)

$(BANK_VIEWS)/$(BANK_TOP).lef: $(BANK_BUILD)/views.stamp
	rm -rf $(BANK_VIEWS)
	mkdir -p $(BANK_VIEWS)
	sed -e '/^source constraints\/occ_bank_common.tcl/{r constraints/occ_bank_common.tcl' -e 'd}' \
	  constraints/occ_bank_func.sdc | sed '/set_driving_cell/d' > $(BANK_VIEWS)/view.sdc
	VIEW_CORNER=slow VIEW_LIBS="$(BANK_LIBS) $(BANK_MEMORY_LIBS)" VIEW_ODB=$(BANK_RESULTS)/3_place.odb \
	VIEW_SDC=$(BANK_VIEWS)/view.sdc VIEW_LIB=$(BANK_VIEWS)/$(BANK_TOP)_slow.lib \
	VIEW_LEF=$@.new PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_EXE) -exit -threads $(FLOW_CORES) flow/occ_bank/abstract.tcl > $(BANK_VIEWS)/slow.log 2>&1 \
	  || { tail $(BANK_VIEWS)/slow.log; exit 1; }
	VIEW_CORNER=fast VIEW_LIBS="$(BANK_FAST_LIBS) $(BANK_MEMORY_LIBS)" VIEW_ODB=$(BANK_RESULTS)/3_place.odb \
	VIEW_SDC=$(BANK_VIEWS)/view.sdc VIEW_LIB=$(BANK_VIEWS)/$(BANK_TOP)_fast.lib \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_EXE) -exit -threads $(FLOW_CORES) flow/occ_bank/abstract.tcl > $(BANK_VIEWS)/fast.log 2>&1 \
	  || { tail $(BANK_VIEWS)/fast.log; exit 1; }
	mv $@.new $@
