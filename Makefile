# ============================================================================
# Makefile : build, check and sign-off targets of the validator
# ============================================================================

SHELL := /bin/bash

.DEFAULT_GOAL := all

include tools/flow.mk
include tools/flow_top.mk

SIGNOFF ?= signoff
PYTHON  ?= python3

# ============================================================================
# Main targets
# ============================================================================

.PHONY: all test ci model bench early check-floorplan signoff clean

# Every result that the checkout can rebuild, through the last stage that
# the flow reaches today.
all: place-occ_bank eqcheck-occ_bank views-occ_bank top-report top-picture

# The test command of the README and of CI.
test: ci

# ---- Protocol models (outside CI) ------------------------------------------
model:
	$(MAKE) -C model

# ---- Bench on the RTL --------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/occ_validator.toml --only lock,design,bench --out build/ci/bench_top
	$(SIGNOFF) run signoff/occ_bank.toml --only lock,design,bench --out build/ci/bench_bank

# ---- Constraints and taps before routing -------------------------------------
early: place-occ_bank top-report
	$(SIGNOFF) run signoff/occ_bank.toml --early build/occ_bank/placed.def --out build/ci/early_bank
	$(SIGNOFF) run signoff/occ_validator.toml --early $(TOP_PLACED) --out build/ci/early_top

# ---- Floorplan and scan targets ----------------------------------------------
check-floorplan: place-occ_bank top-report
	$(PYTHON) checks/floorplan_check.py --level occ_bank --def build/occ_bank/placed.def
	$(PYTHON) checks/floorplan_check.py --level occ_validator --def $(TOP_PLACED)

# ---- Continuous integration --------------------------------------------------
ci: bench place-occ_bank eqcheck-occ_bank early check-floorplan

# ---- Sign-off of every level ---------------------------------------------------
signoff: all
	$(SIGNOFF) run signoff/occ_bank.toml
	$(SIGNOFF) run signoff/occ_validator.toml

clean:
	rm -rf build/occ_bank build/occ_validator build/ci build/synth
