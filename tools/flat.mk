# ============================================================================
# flat.mk : flat timing of the top with every bank copy
# ============================================================================

# Run from the project's root, included by the Makefile or alone
# (make -f tools/flat.mk flat-timing). laypnr times the routed hierarchy
# (386,000 cells) in about 40 s and 2.2 GB a run. sta is not used: on
# the placed top it took 5.5 minutes to reach the clock step of one
# run, and its with_output_to_variable does not capture report_arrival,
# from which the arrivals are read.

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

FLAT_EXE     ?= /usr/local/bin/laypnr
FLAT_THREADS ?= 2
FLAT_OUT     ?= build/flat

FLAT_TOP_NETLIST  ?= build/occ_validator/final/occ_validator.v
FLAT_TOP_SPEF     ?= build/occ_validator/final/occ_validator.spef
FLAT_BANK_NETLIST ?= build/occ_bank/final/6_final.v
FLAT_BANK_SPEF    ?= build/occ_bank/final/6_final.spef
FLAT_BANKS        ?= u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7

# A top without SPEF is a netlist from before the clock tree: its clocks
# stay ideal and its wires carry no load.
FLAT_TOP_CLOCK ?= $(if $(strip $(FLAT_TOP_SPEF)),propagated,ideal)

# ---- Libraries -------------------------------------------------------------
FLAT_NLDM = $(PLATFORM_DIR)/lib/NLDM
# $(call flat_libs,SS or FF)
flat_libs = $(foreach vt,R L SL,\
              $(FLAT_NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(FLAT_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
              $(FLAT_NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(FLAT_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
              $(FLAT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
FLAT_LIBS_slow   = $(call flat_libs,SS)
FLAT_LIBS_fast   = $(call flat_libs,FF)
FLAT_MEMORY_LIBS = $(FLAT_NLDM)/fakeregfile_128x64.lib $(FLAT_NLDM)/fakeram7_64x256.lib

# ---- Runs ------------------------------------------------------------------
# FLAT_SDC, if set, replaces the top's constraints of the mode.
FLAT_SDC ?=

# $(call flat_run,corner,mode,out,top netlist,banks,log)
flat_run = mkdir -p $(3) && env FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$(3) \
  FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_MEMORY_LIBS="$(FLAT_MEMORY_LIBS)" \
  FLAT_TOP_NETLIST=$(4) FLAT_TOP_SPEF="$(FLAT_TOP_SPEF)" FLAT_TOP_CLOCK=$(FLAT_TOP_CLOCK) \
  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) FLAT_BANKS="$(5)" \
  FLAT_SDC=$(FLAT_SDC) $(FLAT_EXE) -exit -no_splash -threads $(FLAT_THREADS) flow/flat/flat_timing.tcl > $(6) 2>&1

FLAT_RUNS  = slow_func slow_shift fast_func fast_shift
FLAT_JSONS = $(addprefix $(FLAT_OUT)/,$(addsuffix .json,$(FLAT_RUNS)))

.PHONY: flat-timing flat-compare flat-timing-fail-case flat-timing-wrapper-check flat-always
flat-always:

# One run at a time, so that FLAT_THREADS bounds the whole target.
.NOTPARALLEL: flat-timing
flat-timing: $(FLAT_JSONS)

$(FLAT_OUT)/%.json: flat-always
	rm -f $@
	$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_OUT),$(FLAT_TOP_NETLIST),$(FLAT_BANKS),$(FLAT_OUT)/$*.log) \
	  || { tail -20 $(FLAT_OUT)/$*.log; exit 1; }
	@grep '^flat timing' $(FLAT_OUT)/$*.log

# The sign-off reports of both levels, beside the flat figures.
FLAT_BANK_REPORT ?= build/signoff/occ_bank/report.json
FLAT_TOP_REPORT  ?= build/signoff/occ_validator/report.json

flat-compare:
	$(PYTHON) flow/flat/compare.py --flat $(FLAT_OUT) \
	  --bank-report $(FLAT_BANK_REPORT) --top-report $(FLAT_TOP_REPORT)

# ---- Rejected inputs -------------------------------------------------------
# Each case is made afresh from the inputs above, and passes only if the
# run fails with the expected message and writes no summary.
FLAT_CASES = build/flat/cases

flat-timing-fail-case:
	rm -rf $(FLAT_CASES)
	$(PYTHON) tests/cases/flat/make_cases.py --top-netlist $(FLAT_TOP_NETLIST) \
	  --banks "$(FLAT_BANKS)" --out $(FLAT_CASES)
	@passed=0; for case in $$(cat $(FLAT_CASES)/list); do \
	  folder=$(FLAT_CASES)/$$case; netlist=$$(cat $$folder/netlist); banks=$$(cat $$folder/banks); \
	  if $(call flat_run,slow,func,$$folder,$$netlist,$$banks,$$folder/run.log); then \
	    echo "FAIL $$case: the run accepted the input"; exit 1; fi; \
	  if [ -e $$folder/slow_func.json ]; then echo "FAIL $$case: a summary was written"; exit 1; fi; \
	  if ! grep -F -f $$folder/expect $$folder/run.log; then \
	    echo "FAIL $$case: rejected for another reason"; tail -5 $$folder/run.log; exit 1; fi; \
	  echo "PASS $$case: rejected"; passed=$$((passed + 1)); \
	done; echo "$$passed passed, 0 failed"

# ---- One bank in a stand-in top --------------------------------------------
# The stand-in top carries its own SPEF and a built tree, so the run
# takes the path of a final top. The bank must then time as its sign-off
# has it.
FLAT_WRAPPER = build/flat/wrapper

flat-timing-wrapper-check: override FLAT_TOP_SPEF  = $(FLAT_WRAPPER)/occ_validator.spef
flat-timing-wrapper-check: override FLAT_TOP_CLOCK = propagated
flat-timing-wrapper-check: override FLAT_SDC       = constraints/occ_bank_func.sdc
flat-timing-wrapper-check:
	rm -rf $(FLAT_WRAPPER)
	$(PYTHON) tests/cases/flat/make_wrapper.py --bank-netlist $(FLAT_BANK_NETLIST) --out $(FLAT_WRAPPER)
	$(call flat_run,slow,func,$(FLAT_WRAPPER),$(FLAT_WRAPPER)/occ_validator.v,u_bank0,$(FLAT_WRAPPER)/slow_func.log) \
	  || { tail -20 $(FLAT_WRAPPER)/slow_func.log; exit 1; }
	$(PYTHON) tests/cases/flat/check_wrapper.py --flat $(FLAT_WRAPPER)/slow_func.json \
	  --bank-report $(FLAT_BANK_REPORT)
