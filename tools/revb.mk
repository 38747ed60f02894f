# ============================================================================
# revb.mk : revision B (clk at 1.05 GHz) by timing ECO on the routed levels
# ============================================================================

# Included by the top Makefile after flow.mk and flow_top.mk. Revision A's
# RTL, constraints and scripts stay as they are. The change of period is a
# patch in eco/revb, applied to a copy of the constraints in build/revb;
# the ECO (tools/hooks/revb_eco.tcl) runs on a copy of each level's routed
# database after revision A's repair, in the stock flow's variant "revb".
# The bank goes first, since the top is timed with its revision B views.

REVB_BUILD = build/revb
REVB_SDC   = $(REVB_BUILD)/constraints
REVB_PATCH = eco/revb/clock_period.patch
REVB_ECO   = tools/hooks/revb_eco.tcl

.PHONY: revb revb-constraints revb-bank revb-top revb-signoff revb-checks

revb: revb-bank revb-top

# ---- Constraints -----------------------------------------------------------
revb-constraints: $(REVB_SDC)/occ_bank_func.sdc

$(REVB_BUILD)/constraints.stamp: flow-always
	$(call stage_stamp,constraints,$(REVB_PATCH) constraints/occ_bank_func.sdc \
	  constraints/occ_validator_func.sdc)

$(REVB_SDC)/occ_bank_func.sdc: $(REVB_BUILD)/constraints.stamp
	rm -rf $(REVB_BUILD)/patched
	mkdir -p $(REVB_BUILD)/patched/constraints $(REVB_SDC)
	cp constraints/occ_bank_func.sdc constraints/occ_validator_func.sdc $(REVB_BUILD)/patched/constraints/
	patch -s -d $(REVB_BUILD)/patched -p1 < $(REVB_PATCH)
	cp $(REVB_BUILD)/patched/constraints/occ_validator_func.sdc $(REVB_SDC)/
	cp $(REVB_BUILD)/patched/constraints/occ_bank_func.sdc $@

$(REVB_SDC)/occ_validator_func.sdc: $(REVB_SDC)/occ_bank_func.sdc ;

# ============================================================================
# Bank
# ============================================================================

BANKB_BUILD   = $(REVB_BUILD)/occ_bank
BANKB_RESULTS = $(BANK_WORK)/results/asap7/$(BANK_TOP)/revb
BANKB_REPORTS = $(BANK_WORK)/reports/asap7/$(BANK_TOP)/revb
BANKB_FINAL   = $(BANKB_BUILD)/final
BANKB_VIEWS   = $(BANKB_BUILD)/views
BANKB_ORFS    = $(BANK_ORFS) FLOW_VARIANT=revb \
                TIMING_SDC=$(CURDIR)/$(REVB_SDC)/occ_bank_func.sdc \
                ECO_SDC=$(CURDIR)/$(REVB_SDC)/occ_bank_func.sdc

revb-bank: $(BANKB_VIEWS)/$(BANK_TOP).lef $(BANKB_BUILD)/eqcheck/passed

$(BANKB_BUILD)/eco.stamp: $(BANK_RESULTS)/5_route.odb $(REVB_SDC)/occ_bank_func.sdc flow-always
	$(call stage_stamp,$(BANK_DONT_USE),$(BANK_RESULTS)/5_route.odb $(BANK_RESULTS)/5_route.sdc \
	  $(REVB_SDC)/occ_bank_func.sdc $(BANK_SDC) $(BANK_CONFIG) $(REVB_ECO))

$(BANKB_RESULTS)/5_route.odb: $(BANKB_BUILD)/eco.stamp
	rm -rf $(BANKB_RESULTS) $(BANKB_FINAL) $(BANKB_VIEWS)
	mkdir -p $(BANKB_RESULTS)
	cp $(BANK_RESULTS)/5_route.odb $(BANKB_RESULTS)/5_route_reva.odb
	cp $(BANK_RESULTS)/5_route.sdc $(BANKB_RESULTS)/5_route_reva.sdc
	$(BANKB_ORFS) run RUN_SCRIPT=$(CURDIR)/$(REVB_ECO) RUN_LOG_NAME_STEM=5_4_revb_eco
	test -f $@

$(BANKB_FINAL)/$(BANK_TOP).def: $(BANKB_RESULTS)/5_route.odb
	rm -rf $(BANKB_FINAL) $(BANKB_RESULTS)/6_*
	$(BANKB_ORFS) do-finish
	mkdir -p $(BANKB_FINAL)
	cp $(BANKB_RESULTS)/6_final.v $(BANKB_RESULTS)/6_final.sdc $(BANKB_RESULTS)/6_final.spef $(BANKB_FINAL)/
	cp $(BANKB_RESULTS)/6_final.def $@

$(BANKB_FINAL)/$(BANK_TOP).gds: $(BANKB_FINAL)/$(BANK_TOP).def
	rm -f $(BANKB_RESULTS)/6_final.gds $(BANKB_RESULTS)/6_1_merged.gds
	$(BANKB_ORFS) do-gds
	cp $(BANKB_RESULTS)/6_final.gds $@

$(BANKB_BUILD)/eqcheck/passed: $(BANKB_FINAL)/$(BANK_TOP).def
	$(call bank_eqcheck,$(BANKB_BUILD)/eqcheck,$(BANKB_RESULTS)/6_final.odb)

# Views as for revision A, one corner a session, from the revision B
# constraints without driving cells.
$(BANKB_VIEWS)/$(BANK_TOP).lef: $(BANKB_FINAL)/$(BANK_TOP).gds flow/occ_bank/abstract.tcl
	rm -rf $(BANKB_VIEWS)
	mkdir -p $(BANKB_VIEWS)
	sed -e '/^source constraints\/occ_bank_common.tcl/{r constraints/occ_bank_common.tcl' -e 'd}' \
	  $(REVB_SDC)/occ_bank_func.sdc | sed '/set_driving_cell/d' > $(BANKB_VIEWS)/view.sdc
	for corner in slow typical fast; do \
	  case $$corner in \
	    slow)    libs="$(BANK_LIBS)" ;; \
	    typical) libs="$(BANK_TYPICAL_LIBS)" ;; \
	    fast)    libs="$(BANK_FAST_LIBS)" ;; \
	  esac; \
	  env VIEW_CORNER=$$corner VIEW_LIBS="$$libs $(BANK_MEMORY_LIBS)" \
	  VIEW_ODB=$(BANKB_RESULTS)/6_final.odb VIEW_SPEF=$(BANKB_FINAL)/6_final.spef \
	  VIEW_SDC=$(BANKB_VIEWS)/view.sdc VIEW_LIB=$(BANKB_VIEWS)/$(BANK_TOP)_$$corner.lib \
	  $$( [ $$corner = slow ] && echo VIEW_LEF=$@.new ) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_EXE) -exit -threads $(FLOW_CORES) flow/occ_bank/abstract.tcl \
	    > $(BANKB_VIEWS)/$$corner.log 2>&1 \
	    || { tail $(BANKB_VIEWS)/$$corner.log; exit 1; }; \
	done
	cp $(BANKB_FINAL)/$(BANK_TOP).gds $(BANKB_VIEWS)/
	mv $@.new $@

# ============================================================================
# Top
# ============================================================================

TOPB_BUILD   = $(REVB_BUILD)/occ_validator
TOPB_RESULTS = $(TOP_BUILD)/results/asap7/$(TOP_NAME)/revb
TOPB_FINAL   = $(TOPB_BUILD)/final
TOPB_VIEWS   = $(TOPB_BUILD)/views
TOPB_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
	WORK_HOME=$(abspath $(TOP_BUILD)) FLOW_VARIANT=revb \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) \
	BANK_LEF=$(abspath $(BANKB_VIEWS)/occ_bank.lef) \
	BANK_LIB_SLOW=$(abspath $(BANKB_VIEWS)/occ_bank_slow.lib) \
	BANK_LIB_FAST=$(abspath $(BANKB_VIEWS)/occ_bank_fast.lib) \
	BANK_GDS=$(abspath $(BANKB_VIEWS)/occ_bank.gds) \
	TIMING_SDC=$(abspath $(REVB_SDC)/occ_validator_func.sdc) \
	ECO_SDC=$(abspath $(REVB_SDC)/occ_validator_func.sdc)

revb-top: $(TOPB_FINAL)/$(TOP_NAME).gds $(TOPB_FINAL)/$(TOP_NAME).png $(TOPB_VIEWS)/$(TOP_NAME).lef

$(TOPB_BUILD)/eco.stamp: $(TOP_RESULTS)/5_route.odb $(BANKB_VIEWS)/$(BANK_TOP).lef flow-always
	$(call stage_stamp,top,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
	  $(REVB_SDC)/occ_validator_func.sdc $(TOP_FLOW)/config.mk $(REVB_ECO) \
	  $(BANKB_VIEWS)/occ_bank_slow.lib $(BANKB_VIEWS)/occ_bank_fast.lib $(BANKB_VIEWS)/occ_bank.gds)

$(TOPB_RESULTS)/5_route.odb: $(TOPB_BUILD)/eco.stamp
	rm -rf $(TOPB_RESULTS) $(TOPB_FINAL)
	mkdir -p $(TOPB_RESULTS)
	cp $(TOP_RESULTS)/5_route.odb $(TOPB_RESULTS)/5_route_reva.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOPB_RESULTS)/5_route_reva.sdc
	$(TOPB_ORFS) run RUN_SCRIPT=$(abspath $(REVB_ECO)) RUN_LOG_NAME_STEM=5_4_revb_eco
	test -f $@

$(TOPB_FINAL)/$(TOP_NAME).def: $(TOPB_RESULTS)/5_route.odb
	rm -rf $(TOPB_FINAL) $(TOPB_RESULTS)/6_*
	$(TOPB_ORFS) do-finish
	mkdir -p $(TOPB_FINAL)
	cp $(TOPB_RESULTS)/6_final.v $(TOPB_FINAL)/$(TOP_NAME).v
	cp $(TOPB_RESULTS)/6_final.sdc $(TOPB_FINAL)/$(TOP_NAME).sdc
	cp $(TOPB_RESULTS)/6_final.spef $(TOPB_FINAL)/$(TOP_NAME).spef
	cp $(TOPB_RESULTS)/6_final.def $@

$(TOPB_FINAL)/$(TOP_NAME).gds: $(TOPB_FINAL)/$(TOP_NAME).def
	rm -f $(TOPB_RESULTS)/6_final.gds $(TOPB_RESULTS)/6_1_merged.gds
	$(TOPB_ORFS) do-gds
	cp $(TOPB_RESULTS)/6_final.gds $@

$(TOPB_FINAL)/$(TOP_NAME).png: $(TOPB_FINAL)/$(TOP_NAME).def $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOPB_ORFS) OPENROAD_EXE=$(OPENROAD) run \
		RUN_SCRIPT=$(abspath $(TOP_FLOW)/picture.tcl) RUN_LOG_NAME_STEM=6_picture \
		PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@)

$(BANKB_FINAL)/$(BANK_TOP).png: $(BANKB_FINAL)/$(BANK_TOP).def flow/occ_bank/picture.tcl
	$(call bank_picture,$<,$@)

# Views for chip integration, as for revision A: one corner a session, from
# the revision B constraints without driving cells, with the bank's
# revision B views.
$(TOPB_VIEWS)/$(TOP_NAME).lef: $(TOPB_FINAL)/$(TOP_NAME).gds $(TOP_FLOW)/abstract.tcl
	rm -rf $(TOPB_VIEWS)
	mkdir -p $(TOPB_VIEWS)
	sed '/set_driving_cell/d' $(REVB_SDC)/occ_validator_func.sdc > $(TOPB_VIEWS)/view.sdc
	for corner in slow typical fast; do \
	  case $$corner in \
	    slow)    libs="$(TOP_CELL_LIBS) $(BANKB_VIEWS)/occ_bank_slow.lib" ;; \
	    typical) libs="$(subst _SS_,_TT_,$(TOP_CELL_LIBS)) $(BANKB_VIEWS)/occ_bank_typical.lib" ;; \
	    fast)    libs="$(subst _SS_,_FF_,$(TOP_CELL_LIBS)) $(BANKB_VIEWS)/occ_bank_fast.lib" ;; \
	  esac; \
	  env VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_ODB=$(TOPB_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(TOPB_FINAL)/$(TOP_NAME).spef VIEW_SDC=$(TOPB_VIEWS)/view.sdc \
	  VIEW_LIB=$(TOPB_VIEWS)/$(TOP_NAME)_$$corner.lib \
	  $$( [ $$corner = slow ] && echo VIEW_LEF=$@.new ) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYPNR) -exit -threads $(TOP_THREADS) $(TOP_FLOW)/abstract.tcl \
	    > $(TOPB_VIEWS)/$$corner.log 2>&1 || { tail $(TOPB_VIEWS)/$$corner.log; exit 1; }; \
	done
	mv $@.new $@

# ---- Own checks on the revision B netlists -----------------------------------
# Flat timing of both levels: the functional runs with the revision B
# constraints of the top, the shift runs with revision A's, which revision B
# keeps. Scan shift through every chain of both levels.
REVB_FLAT = FLAT_OUT=$(REVB_BUILD)/flat \
  FLAT_TOP_NETLIST=$(TOPB_FINAL)/$(TOP_NAME).v FLAT_TOP_SPEF=$(TOPB_FINAL)/$(TOP_NAME).spef \
  FLAT_BANK_NETLIST=$(BANKB_FINAL)/6_final.v FLAT_BANK_SPEF=$(BANKB_FINAL)/6_final.spef

.PHONY: revb-flat-timing revb-scan-shift
revb-flat-timing: $(TOPB_FINAL)/$(TOP_NAME).def $(BANKB_FINAL)/$(BANK_TOP).def
	$(MAKE) --no-print-directory $(REVB_FLAT) FLAT_SDC=$(REVB_SDC)/occ_validator_func.sdc \
	  $(REVB_BUILD)/flat/slow_func.json $(REVB_BUILD)/flat/fast_func.json
	$(MAKE) --no-print-directory $(REVB_FLAT) \
	  $(REVB_BUILD)/flat/slow_shift.json $(REVB_BUILD)/flat/fast_shift.json

revb-scan-shift: $(TOPB_FINAL)/$(TOP_NAME).def $(BANKB_FINAL)/$(BANK_TOP).def
	$(MAKE) --no-print-directory SCAN_BUILD=$(REVB_BUILD)/scan \
	  SCAN_BANK_NETLIST=$(BANKB_FINAL)/6_final.v SCAN_TOP_NETLIST=$(TOPB_FINAL)/$(TOP_NAME).v \
	  scan-shift-occ_bank scan-shift-occ_validator

# ---- Sign-off ----------------------------------------------------------------
# Each level's revision B configuration, the bank first, then the own checks:
# flat timing, scan shift and the target script on revision B's layouts and
# runs (threshold share and drop of each level, their sums, the clock
# targets, and each ECO's touched instances against 4% of its level).
revb-signoff: revb
	$(SIGNOFF_EXE) run signoff/occ_bank_revb.toml -j 4 $(SIGNOFF_ARGS)
	$(SIGNOFF_EXE) run signoff/occ_validator_revb.toml -j 8 $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory revb-checks

revb-checks: revb-flat-timing revb-scan-shift
	$(PYTHON) checks/targets_check.py --revision B --pending signoff/pending
