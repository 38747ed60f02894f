# ============================================================================
# fourstate.mk : four-state simulation of the control outputs
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

POPPY             ?= poppy
FOURSTATE_SEED    ?= 1
FOURSTATE_THREADS ?= 2
FOURSTATE_OUT     ?= build/fourstate
FOURSTATE_TOP     ?= build/synth/occ_validator/occ_validator.v
FOURSTATE_BANK    ?= build/occ_bank/final/6_final.v
FOURSTATE_KIT     ?= $(PLATFORM_DIR)/verilog/stdcell

FOURSTATE_SIM = $(POPPY) sim --top occ_fourstate_tb --seed $(FOURSTATE_SEED) +seed=$(FOURSTATE_SEED) \
                --threads $(FOURSTATE_THREADS) --build-threads $(FOURSTATE_THREADS)

# $(call fourstate_run,list,folder): one run, timed, its log kept. It passes
# only on exit 0 and the bench's own closing line, so that a run that stops
# early without an error is not taken for a pass.
define fourstate_run
	@mkdir -p $(2)
	@start=$$(date +%s.%N); \
	$(FOURSTATE_SIM) -f $(1) > $(2)/run.log 2>&1; status=$$?; \
	end=$$(date +%s.%N); \
	awk -v s=$$start -v e=$$end -v c=$$status 'BEGIN { printf "wall %.1f s, exit %d\n", e - s, c }' \
	  | tee $(2)/time.txt; \
	grep -E '^(phase|four-state|FOURSTATE)|unknown at' $(2)/run.log; \
	test $$status -eq 0 && grep -q '^FOURSTATE PASS' $(2)/run.log \
	  || { echo "four-state: $(2) failed, see $(2)/run.log"; exit 1; }
endef

.PHONY: four-state four-state-netlist four-state-fail-case fourstate-lists fourstate-cells

# ---- File lists and cell models --------------------------------------------
fourstate-lists:
	$(PYTHON) tests/fourstate/file_lists.py --out $(FOURSTATE_OUT)

fourstate-cells:
	@test -f $(FOURSTATE_TOP) || { echo "four-state: $(FOURSTATE_TOP) missing (make synth-occ_validator)"; exit 1; }
	@test -f $(FOURSTATE_BANK) || { echo "four-state: $(FOURSTATE_BANK) missing (make final-occ_bank)"; exit 1; }
	$(PYTHON) tests/fourstate/cell_models.py --kit $(FOURSTATE_KIT) --out $(FOURSTATE_OUT)/cells
	$(PYTHON) tests/fourstate/file_lists.py --out $(FOURSTATE_OUT) --cells $(FOURSTATE_OUT)/cells/cells.f \
	  --top-netlist $(FOURSTATE_TOP) --bank-netlist $(FOURSTATE_BANK)

# ---- RTL ---------------------------------------------------------------------
four-state: fourstate-lists
	$(call fourstate_run,$(FOURSTATE_OUT)/rtl.f,$(FOURSTATE_OUT)/rtl)

# ---- Netlists ----------------------------------------------------------------
# The synthesized top first with the banks as RTL, then with the routed bank.
four-state-netlist: fourstate-cells
	$(call fourstate_run,$(FOURSTATE_OUT)/netlist.f,$(FOURSTATE_OUT)/netlist)
	$(call fourstate_run,$(FOURSTATE_OUT)/netlist_banks.f,$(FOURSTATE_OUT)/netlist_banks)

# ---- Seen to fail --------------------------------------------------------------
# The case must end with an error, and with the bench's count of unknown
# control outputs, so that a compile error does not pass for a caught fault.
four-state-fail-case: fourstate-lists
	$(PYTHON) tests/cases/fourstate/make_case.py --files $(FOURSTATE_OUT)/rtl.f --out $(FOURSTATE_OUT)/fail_case
	@mkdir -p $(FOURSTATE_OUT)/fail_case
	@$(FOURSTATE_SIM) -f $(FOURSTATE_OUT)/fail_case/files.f > $(FOURSTATE_OUT)/fail_case/run.log 2>&1; status=$$?; \
	grep -E 'unknown at|^four-state|FOURSTATE' $(FOURSTATE_OUT)/fail_case/run.log; \
	if [ $$status -ne 0 ] && grep -qE '^(treq_ready|trsp_valid|mwr_valid|mrq_valid|mrd_ready|reg_ack) unknown at' \
	     $(FOURSTATE_OUT)/fail_case/run.log; then \
	  echo "four-state-fail-case: the check failed on the case, as it must (exit $$status)"; \
	else \
	  echo "four-state-fail-case: the check did not catch the case (exit $$status)"; exit 1; \
	fi
