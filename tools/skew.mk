# ============================================================================
# skew.mk : bank tree evened out by ECO on the routed bank (run R9)
# ============================================================================

# Included by the top Makefile after flow.mk, flow_top.mk and flat.mk. Not
# part of make or make signoff: R9 is a trial on a copy of R5's routed
# database, in the stock flow's variant "skew", judged by sign-off runs of
# chosen checks and by flat timing with the top of T29 unchanged.

SKEW_BUILD   = build/skew/occ_bank
SKEW_RESULTS = $(BANK_WORK)/results/asap7/$(BANK_TOP)/skew
SKEW_FINAL   = $(SKEW_BUILD)/final
SKEW_VIEWS   = $(SKEW_BUILD)/views
SKEW_SCRIPT  = flow/occ_bank/clock_balance.tcl
SKEW_ORFS    = $(BANK_ORFS) FLOW_VARIANT=skew
SKEW_CHECKS  = placement,routing,parasitics,slack,clocks,electrical,drc,lvs,equiv
SKEW_THREADS ?= 4

.PHONY: bank-skew bank-skew-signoff top-skew-signoff flat-skew

bank-skew: $(SKEW_VIEWS)/$(BANK_TOP).lef

$(SKEW_BUILD)/balance.stamp: $(BANK_RESULTS)/5_route.odb flow-always
	@mkdir -p $(SKEW_BUILD)
	$(call stage_stamp,$(BANK_DONT_USE),$(BANK_RESULTS)/5_route.odb $(BANK_RESULTS)/5_route.sdc \
	  $(BANK_SDC) $(BANK_CONFIG) $(SKEW_SCRIPT))

$(SKEW_RESULTS)/5_route.odb: $(SKEW_BUILD)/balance.stamp
	rm -rf $(SKEW_RESULTS) $(SKEW_FINAL) $(SKEW_VIEWS)
	mkdir -p $(SKEW_RESULTS)
	cp $(BANK_RESULTS)/5_route.odb $(SKEW_RESULTS)/5_route_r5.odb
	cp $(BANK_RESULTS)/5_route.sdc $(SKEW_RESULTS)/5_route_r5.sdc
	$(SKEW_ORFS) NUM_CORES=$(SKEW_THREADS) BALANCE_PASS=copies BALANCE_IN=5_route_r5 \
	  BALANCE_OUT=5_route_copies run RUN_SCRIPT=$(CURDIR)/$(SKEW_SCRIPT) RUN_LOG_NAME_STEM=5_5_balance_copies
	$(SKEW_ORFS) NUM_CORES=$(SKEW_THREADS) BALANCE_PASS=sizes BALANCE_IN=5_route_copies \
	  BALANCE_OUT=5_route run RUN_SCRIPT=$(CURDIR)/$(SKEW_SCRIPT) RUN_LOG_NAME_STEM=5_6_balance_sizes
	test -f $@

$(SKEW_FINAL)/$(BANK_TOP).def: $(SKEW_RESULTS)/5_route.odb
	rm -rf $(SKEW_FINAL) $(SKEW_RESULTS)/6_*
	$(SKEW_ORFS) NUM_CORES=$(SKEW_THREADS) do-finish
	mkdir -p $(SKEW_FINAL)
	cp $(SKEW_RESULTS)/6_final.v $(SKEW_RESULTS)/6_final.sdc $(SKEW_RESULTS)/6_final.spef $(SKEW_FINAL)/
	cp $(SKEW_RESULTS)/6_final.def $@

$(SKEW_FINAL)/$(BANK_TOP).gds: $(SKEW_FINAL)/$(BANK_TOP).def
	rm -f $(SKEW_RESULTS)/6_final.gds $(SKEW_RESULTS)/6_1_merged.gds
	$(SKEW_ORFS) NUM_CORES=$(SKEW_THREADS) do-gds
	cp $(SKEW_RESULTS)/6_final.gds $@

# Views as for R5, one corner a session.
$(SKEW_VIEWS)/$(BANK_TOP).lef: $(SKEW_FINAL)/$(BANK_TOP).gds flow/occ_bank/abstract.tcl
	rm -rf $(SKEW_VIEWS)
	mkdir -p $(SKEW_VIEWS)
	sed -e '/^source constraints\/occ_bank_common.tcl/{r constraints/occ_bank_common.tcl' -e 'd}' \
	  constraints/occ_bank_func.sdc | sed '/set_driving_cell/d' > $(SKEW_VIEWS)/view.sdc
	for corner in slow typical fast; do \
	  case $$corner in \
	    slow)    libs="$(BANK_LIBS)" ;; \
	    typical) libs="$(BANK_TYPICAL_LIBS)" ;; \
	    fast)    libs="$(BANK_FAST_LIBS)" ;; \
	  esac; \
	  env VIEW_CORNER=$$corner VIEW_LIBS="$$libs $(BANK_MEMORY_LIBS)" \
	  VIEW_ODB=$(SKEW_RESULTS)/6_final.odb VIEW_SPEF=$(SKEW_FINAL)/6_final.spef \
	  VIEW_SDC=$(SKEW_VIEWS)/view.sdc VIEW_LIB=$(SKEW_VIEWS)/$(BANK_TOP)_$$corner.lib \
	  $$( [ $$corner = slow ] && echo VIEW_LEF=$@.new ) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_EXE) -exit -threads $(SKEW_THREADS) flow/occ_bank/abstract.tcl \
	    > $(SKEW_VIEWS)/$$corner.log 2>&1 \
	    || { tail $(SKEW_VIEWS)/$$corner.log; exit 1; }; \
	done
	cp $(SKEW_FINAL)/$(BANK_TOP).gds $(SKEW_VIEWS)/
	mv $@.new $@

# ---- Judging -----------------------------------------------------------------
# Sign-off of the chosen checks only, each run in a folder of its own. The
# top is T29 as built, timed with R9's views.
bank-skew-signoff: bank-skew
	signoff run signoff/occ_bank_skew.toml --only $(SKEW_CHECKS) -j $(SKEW_THREADS) \
	  --out build/signoff/occ_bank_skew_checks

top-skew-signoff: bank-skew
	signoff run signoff/$(TOP_NAME).toml -D bank_views=$(SKEW_VIEWS) --only slack,clocks,electrical \
	  -j $(SKEW_THREADS) --out build/signoff/occ_validator_skew_checks

flat-skew: bank-skew
	$(MAKE) -f tools/flat.mk flat-timing FLAT_OUT=build/skew/flat \
	  FLAT_BANK_NETLIST=$(SKEW_FINAL)/6_final.v FLAT_BANK_SPEF=$(SKEW_FINAL)/6_final.spef
