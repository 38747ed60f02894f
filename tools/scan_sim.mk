# ============================================================================
# scan_sim.mk : scan shift simulation of the layout netlists
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

SCAN_BANK_NETLIST ?= build/occ_bank/final/6_final.v
SCAN_TOP_NETLIST  ?= build/occ_validator/final/occ_validator.v
SCAN_BUILD        ?= build/scan
SCAN_SEED         ?= 1
SCAN_THREADS      ?= 2
SCAN_FAIL_CHAIN   ?= 2

SCAN_SIM_EXE ?= poppy
SCAN_SIM      = $(SCAN_SIM_EXE) sim --timescale 1ns/1ps -nospecify --top scan_shift_tb \
                --seed $(SCAN_SEED) --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)

# ---- Chain tracer ----------------------------------------------------------
SCAN_TRACE = $(PYTHON) tests/scan/scan_chains.py \
             --kit $(PLATFORM_DIR)/verilog/stdcell \
             --model rtl/models/fakeregfile_128x64.sv --model rtl/models/fakeram7_64x256.sv \
             --bench tests/scan/scan_shift_tb.sv \
             --hold scan_en=1 --hold test_mode=1

SCAN_TRACE_BANK = $(SCAN_TRACE) --top occ_bank --clock clk --hold rst_n=1

# The reset synchronizers are the only flops left out of the chains.
SCAN_TRACE_TOP = $(SCAN_TRACE) --top occ_validator --partition $(SCAN_BANK_NETLIST) \
                 --clock clk --clock reg_clk --hold rst_n=1 --hold reg_rst_n=1 \
                 --outside 'u_clk_reset.*' --outside 'u_reg_reset.*'

# $(call scan_run,folder): simulate, keep the log, show the summary
define scan_run
	cd $(1) && $(SCAN_SIM) -f files.f > sim.log 2>&1 || { tail -n 40 sim.log; exit 1; }
	@grep '^scan:' $(1)/sim.log | tail -n 1
endef

.PHONY: scan-shift-occ_bank scan-shift-occ_validator scan-shift-fail-case

# ============================================================================
# Bank and top
# ============================================================================

scan-shift-occ_bank: $(SCAN_BANK_NETLIST)
	@mkdir -p $(SCAN_BUILD)/occ_bank
	$(SCAN_TRACE_BANK) --netlist $(SCAN_BANK_NETLIST) --out $(SCAN_BUILD)/occ_bank \
	  > $(SCAN_BUILD)/occ_bank/chains.txt || { cat $(SCAN_BUILD)/occ_bank/chains.txt; exit 1; }
	@cat $(SCAN_BUILD)/occ_bank/chains.txt
	$(call scan_run,$(SCAN_BUILD)/occ_bank)

scan-shift-occ_validator: $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST)
	@mkdir -p $(SCAN_BUILD)/occ_validator
	$(SCAN_TRACE_TOP) --netlist $(SCAN_TOP_NETLIST) --out $(SCAN_BUILD)/occ_validator \
	  > $(SCAN_BUILD)/occ_validator/chains.txt || { cat $(SCAN_BUILD)/occ_validator/chains.txt; exit 1; }
	@cat $(SCAN_BUILD)/occ_validator/chains.txt
	$(call scan_run,$(SCAN_BUILD)/occ_validator)

# ============================================================================
# Fail case
# ============================================================================

# Passes only when the check refuses both broken copies of the bank: a stage
# whose scan enable is tied low must fail the simulation on that chain, and
# a cut chain must stop the tracer.
SCAN_FAIL = $(SCAN_BUILD)/fail_case

scan-shift-fail-case: $(SCAN_BANK_NETLIST)
	@mkdir -p $(SCAN_FAIL)/reference $(SCAN_FAIL)/enable
	$(SCAN_TRACE_BANK) --netlist $(SCAN_BANK_NETLIST) --out $(SCAN_FAIL)/reference > $(SCAN_FAIL)/reference/chains.txt

	$(PYTHON) tests/cases/scan/break_chain.py --netlist $(SCAN_BANK_NETLIST) \
	  --chains $(SCAN_FAIL)/reference/chains.json --chain $(SCAN_FAIL_CHAIN) \
	  --fault enable --out $(SCAN_FAIL)/enable.v
	$(SCAN_TRACE_BANK) --netlist $(SCAN_FAIL)/enable.v --out $(SCAN_FAIL)/enable > $(SCAN_FAIL)/enable/chains.txt
	cd $(SCAN_FAIL)/enable && if $(SCAN_SIM) -f files.f > sim.log 2>&1; then \
	  echo "scan: the simulation passed with a stage of chain $(SCAN_FAIL_CHAIN) out of shift"; exit 1; fi
	grep -E '^(ERROR|FATAL)' $(SCAN_FAIL)/enable/sim.log | head -n 3
	grep -q 'occ_bank FAILED' $(SCAN_FAIL)/enable/sim.log
	grep -q 'occ_bank chain $(SCAN_FAIL_CHAIN): scan_out' $(SCAN_FAIL)/enable/sim.log
	! grep -E 'occ_bank chain [0-9]+: scan_out' $(SCAN_FAIL)/enable/sim.log | grep -vq 'chain $(SCAN_FAIL_CHAIN):'

	$(PYTHON) tests/cases/scan/break_chain.py --netlist $(SCAN_BANK_NETLIST) \
	  --chains $(SCAN_FAIL)/reference/chains.json --chain $(SCAN_FAIL_CHAIN) \
	  --fault cut --out $(SCAN_FAIL)/cut.v
	if $(SCAN_TRACE_BANK) --netlist $(SCAN_FAIL)/cut.v --out $(SCAN_FAIL)/cut > $(SCAN_FAIL)/cut.txt 2>&1; then \
	  echo "scan: the tracer accepted a cut chain $(SCAN_FAIL_CHAIN)"; exit 1; fi
	cat $(SCAN_FAIL)/cut.txt
	grep -q 'chain $(SCAN_FAIL_CHAIN): ' $(SCAN_FAIL)/cut.txt
	@echo "scan: fail case refused as expected"
