# ============================================================================
# Makefile : build, check and sign-off targets of the validator
# ============================================================================

SHELL := /bin/bash

.DEFAULT_GOAL := all

include tools/flow.mk
include tools/flow_top.mk
include tools/scan_sim.mk
include tools/fourstate.mk

SIGNOFF ?= signoff
PYTHON  ?= python3

# ============================================================================
# Main targets
# ============================================================================

.PHONY: all test ci model bench fourstate early check-floorplan check-targets check-cases signoff clean

# The bank's views come out of one step together with its abstract.
$(BANK_LIB_SLOW): $(BANK_LEF) ;

# Every result that the checkout can rebuild, through the last stage that
# the flow reaches today: the bank to GDS and its views, the top placed.
all: gds-occ_bank eqcheck-final-occ_bank views-occ_bank top-report top-congestion top-picture

# The test command of the README and of CI.
test: ci

# ---- Protocol models (outside CI) ------------------------------------------
model:
	$(MAKE) -C model

# ---- Bench, coverage and mutants on the RTL ----------------------------------
# Both levels run the same bench; the top's mutants are drawn over every
# module, the bank's included.
bench:
	$(SIGNOFF) run signoff/occ_validator.toml --only lock,design,bench,mutants --out build/ci/bench_top
	$(SIGNOFF) run signoff/occ_bank.toml --only lock,design,bench --out build/ci/bench_bank

# ---- Constraints and taps before routing -------------------------------------
early: place-occ_bank synth-occ_validator
	$(SIGNOFF) run signoff/occ_bank.toml --early build/occ_bank/placed.def --out build/ci/early_bank
	$(SIGNOFF) run signoff/occ_validator.toml --early $(TOP_NETLIST) --out build/ci/early_top

# ---- Floorplan and scan targets of the placed bank ---------------------------
check-floorplan: place-occ_bank
	$(PYTHON) checks/floorplan_check.py --level occ_bank --def build/occ_bank/placed.def

# ---- Targets that sign-off does not measure ------------------------------------
check-targets:
	$(PYTHON) checks/targets_check.py

# Each check of the project's own, seen to fail on its bad inputs.
check-cases:
	$(PYTHON) tests/cases/floorplan_check/make_cases.py
	$(PYTHON) tests/cases/targets_check/make_cases.py

# ---- Four-state reset check on the RTL ------------------------------------------
fourstate: four-state four-state-fail-case

# ---- Continuous integration --------------------------------------------------
ci: bench fourstate place-occ_bank eqcheck-occ_bank early check-floorplan

# ---- Sign-off of every level ---------------------------------------------------
signoff: all
	$(SIGNOFF) run signoff/occ_bank.toml
	$(PYTHON) checks/floorplan_check.py --level occ_bank --def build/occ_bank/placed.def
	$(PYTHON) checks/floorplan_check.py --level occ_validator --def $(TOP_PLACED) --bank-lef $(BANK_LEF)
	$(SIGNOFF) run signoff/occ_validator.toml

clean:
	rm -rf build/occ_bank build/occ_validator build/ci build/synth
