# ============================================================================
# handoff.mk : hand-off folders for chip integration and their read-back
# ============================================================================

# Included by the top Makefile after flow.mk, flow_top.mk and revb.mk.

HANDOFF_TIMER   ?= /usr/local/bin/laypnr
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)

HANDOFF      = build/handoff
HANDOFF_B    = build/handoff_revb
HANDOFF_WORK = build/handoff_work
HANDOFF_CHECK = build/handoff_check

HANDOFF_RUN = $(HANDOFF_TIMER) -exit -no_splash -threads $(HANDOFF_THREADS)

# ---- Kit views -------------------------------------------------------------
HANDOFF_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_MEMORY_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# ============================================================================
# Hand-off folders
# ============================================================================

# $(call handoff_views,folder,level,gds,lef,views,netlist,spef)
define handoff_views
	mkdir -p $(1)
	cp $(3) $(1)/$(2).gds
	cp $(4) $(1)/$(2).lef
	cp $(5)/$(2)_slow.lib $(5)/$(2)_typical.lib $(5)/$(2)_fast.lib $(1)/
	cp $(6) $(1)/$(2).v
	cp $(7) $(1)/$(2).spef
endef

# Each mode's SDC is written by the timer from the final netlist and SPEF at
# the slow corner, after the project's SDC has run with its helper, so the
# port budgets come out as plain delays against a named clock pin. A
# -library on set_driving_cell is dropped, so that a session of any corner
# finds the buffer in its own library.
# $(call handoff_sdc,folder,level,mode,project sdc,lefs,libraries,work)
define handoff_sdc
	mkdir -p $(7)
	env HANDOFF_TOP=$(2) HANDOFF_MODE=$(3) HANDOFF_PROJECT_SDC=$(4) \
	  HANDOFF_LEFS="$(5)" HANDOFF_LIBS="$(6)" \
	  HANDOFF_NETLIST=$(1)/$(2).v HANDOFF_SPEF=$(1)/$(2).spef \
	  HANDOFF_SCRATCH=$(7)/liberty HANDOFF_OUT=$(7)/$(2)_$(3).sdc \
	  $(HANDOFF_RUN) flow/handoff/write_sdc.tcl > $(7)/$(2)_$(3).log 2>&1 \
	  || { tail -20 $(7)/$(2)_$(3).log; exit 1; }
	sed -E -e '/^# libraries:/d' -e 's/ -library [^ ]+//' $(7)/$(2)_$(3).sdc > $(1)/$(2)_$(3).sdc
	@if grep -nE '^[[:space:]]*source[[:space:]]|-library|/(opt|usr|var|work|home|tmp)/|constraints/' \
	    $(1)/$(2)_$(3).sdc; then echo "$(1)/$(2)_$(3).sdc is not self-contained"; exit 1; fi
endef

# $(call handoff_index,folder,level,what the GDS holds)
define handoff_index
	{ printf '%-26s %s\n' \
	    $(2).gds          "GDS of the routed layout, $(3)" \
	    $(2).lef          "LEF abstract" \
	    $(2)_slow.lib     "Liberty timing model, slow corner (SS)" \
	    $(2)_typical.lib  "Liberty timing model, typical corner (TT)" \
	    $(2)_fast.lib     "Liberty timing model, fast corner (FF)" \
	    $(2).v            "routed netlist with scan chains" \
	    $(2).spef         "SPEF of the routed layout, from the flow's extraction" \
	    $(2)_func.sdc     "SDC, functional mode" \
	    $(2)_shift.sdc    "SDC, scan shift mode" ; } > $(1)/FILES.txt
	cd $(1) && sha256sum $$(ls | grep -vx SHA256SUMS) > SHA256SUMS
endef

# $(call handoff_bank,folder,final,views,func sdc,work)
define handoff_bank
	$(call handoff_views,$(1),$(BANK_TOP),$(2)/$(BANK_TOP).gds,$(3)/$(BANK_TOP).lef,$(3),$(2)/6_final.v,$(2)/6_final.spef)
	$(call handoff_sdc,$(1),$(BANK_TOP),func,$(4),$(HANDOFF_LEFS) $(HANDOFF_MEMORY_LEFS),$(TOP_CELL_LIBS) $(BANK_MEMORY_LIBS),$(5))
	$(call handoff_sdc,$(1),$(BANK_TOP),shift,constraints/occ_bank_shift.sdc,$(HANDOFF_LEFS) $(HANDOFF_MEMORY_LEFS),$(TOP_CELL_LIBS) $(BANK_MEMORY_LIBS),$(5))
	$(call handoff_index,$(1),$(BANK_TOP),kit cells merged and memories as empty cells)
endef

# The top's SDC sessions take the bank's views from the same hand-off.
# $(call handoff_top,folder,final,views,func sdc,work,bank folder)
define handoff_top
	$(call handoff_views,$(1),$(TOP_NAME),$(2)/$(TOP_NAME).gds,$(3)/$(TOP_NAME).lef,$(3),$(2)/$(TOP_NAME).v,$(2)/$(TOP_NAME).spef)
	$(call handoff_sdc,$(1),$(TOP_NAME),func,$(4),$(HANDOFF_LEFS) $(6)/$(BANK_TOP).lef,$(TOP_CELL_LIBS) $(6)/$(BANK_TOP)_slow.lib,$(5))
	$(call handoff_sdc,$(1),$(TOP_NAME),shift,constraints/occ_validator_shift.sdc,$(HANDOFF_LEFS) $(6)/$(BANK_TOP).lef,$(TOP_CELL_LIBS) $(6)/$(BANK_TOP)_slow.lib,$(5))
	$(call handoff_index,$(1),$(TOP_NAME),kit cells and eight occ_bank layouts merged)
endef

.PHONY: handoff handoff-revb

handoff: gds-occ_bank views-occ_bank top-gds top-views
	rm -rf $(HANDOFF) $(HANDOFF_WORK)/revA
	$(call handoff_bank,$(HANDOFF)/$(BANK_TOP),$(BANK_FINAL),$(BANK_VIEWS),constraints/occ_bank_func.sdc,$(HANDOFF_WORK)/revA/$(BANK_TOP))
	$(call handoff_top,$(HANDOFF)/$(TOP_NAME),$(TOP_FINAL),$(TOP_VIEWS),constraints/occ_validator_func.sdc,$(HANDOFF_WORK)/revA/$(TOP_NAME),$(HANDOFF)/$(BANK_TOP))

# Revision B's functional SDC is the patched one; scan shift keeps revision A's.
handoff-revb: $(BANKB_VIEWS)/$(BANK_TOP).lef $(TOPB_VIEWS)/$(TOP_NAME).lef
	rm -rf $(HANDOFF_B) $(HANDOFF_WORK)/revB
	$(call handoff_bank,$(HANDOFF_B)/$(BANK_TOP),$(BANKB_FINAL),$(BANKB_VIEWS),$(REVB_SDC)/occ_bank_func.sdc,$(HANDOFF_WORK)/revB/$(BANK_TOP))
	$(call handoff_top,$(HANDOFF_B)/$(TOP_NAME),$(TOPB_FINAL),$(TOPB_VIEWS),$(REVB_SDC)/occ_validator_func.sdc,$(HANDOFF_WORK)/revB/$(TOP_NAME),$(HANDOFF_B)/$(BANK_TOP))

# ============================================================================
# Read-back
# ============================================================================

# Each level is read back as chip integration takes it: files, GDS, timing
# at every corner and mode against the sign-off figures, and the abstract.
# Two timer sessions run at once, each with HANDOFF_THREADS threads.
# $(call handoff_readback,folder,revision,sign-off suffix,out,levels)
handoff_readback = $(HANDOFF_PYTHON) checks/handoff_readback.py --handoff $(1) --revision $(2) \
  --signoff build/signoff --signoff-suffix "$(3)" --out $(4) --levels "$(5)" \
  --platform $(PLATFORM_DIR) --timer "$(HANDOFF_RUN)" --sessions 2

.PHONY: handoff-readback handoff-readback-revb handoff-readback-fail-case

handoff-readback:
	$(call handoff_readback,$(HANDOFF),revA,,$(HANDOFF_CHECK)/revA,$(BANK_TOP) $(TOP_NAME))

handoff-readback-revb:
	$(call handoff_readback,$(HANDOFF_B),revB,_revb,$(HANDOFF_CHECK)/revB,$(BANK_TOP) $(TOP_NAME))

# Each case is a damaged copy of revision A's bank folder, and passes only
# if the read-back fails on it for the reason in its expect file.
HANDOFF_CASES = $(HANDOFF_CHECK)/cases

handoff-readback-fail-case:
	rm -rf $(HANDOFF_CASES)
	$(HANDOFF_PYTHON) tests/cases/handoff_readback/make_cases.py --bank $(HANDOFF)/$(BANK_TOP) --out $(HANDOFF_CASES)
	@passed=0; for case in $$(cat $(HANDOFF_CASES)/list); do \
	  folder=$(HANDOFF_CASES)/$$case; \
	  if $(call handoff_readback,$$folder/handoff,revA,,$$folder/check,$(BANK_TOP)) > $$folder/run.log 2>&1; then \
	    echo "FAIL $$case: the read-back passed"; exit 1; fi; \
	  if ! grep -F -f $$folder/expect $$folder/check/$(BANK_TOP)/readback.txt; then \
	    echo "FAIL $$case: failed for another reason"; tail -15 $$folder/run.log; exit 1; fi; \
	  echo "PASS $$case: failed as expected"; passed=$$((passed + 1)); \
	done; echo "$$passed passed, 0 failed"
