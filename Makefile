# ============================================================================
# Makefile : build, check and sign-off targets of the validator
# ============================================================================

SHELL := /bin/bash

.DEFAULT_GOAL := all

include tools/flow.mk
include tools/flow_top.mk
include tools/scan_sim.mk
include tools/fourstate.mk
include tools/flat.mk
include tools/revb.mk
include tools/handoff.mk
include tools/skew.mk

SIGNOFF ?= signoff
PYTHON  ?= python3

# ============================================================================
# Main targets
# ============================================================================

.PHONY: all test ci model bench bumps fourstate early check-floorplan check-targets check-cases signoff clean

# The bank's timing views and its GDS copy come out of one step together
# with its abstract.
$(BANK_LIB_SLOW) $(BANK_LIB_FAST) $(BANK_GDS): $(BANK_LEF) ;

# Every result that the checkout can rebuild: both levels to GDS, the
# bank's final netlist proved equal to its RTL, the pictures and the views
# that chip integration takes.
all: gds-occ_bank equivalence-final-occ_bank views-occ_bank top-report top-congestion top-picture top-route-map \
     top-gds top-final-picture handoff revb handoff-revb pictures

# ---- Layout pictures ---------------------------------------------------------
# The final layout of each level and revision, drawn from its DEF, and the
# small copies of them that the documents show.
PICTURES = doc/img/occ_bank_routed.png doc/img/occ_bank_revb_routed.png \
           doc/img/occ_validator_routed.png doc/img/occ_validator_revb_routed.png

.PHONY: pictures
pictures: $(PICTURES)

doc/img/occ_bank_routed.png: $(BANK_FINAL)/$(BANK_TOP).png
doc/img/occ_bank_revb_routed.png: $(BANKB_FINAL)/$(BANK_TOP).png
doc/img/occ_validator_routed.png: $(TOP_FINAL)/$(TOP_NAME).png
doc/img/occ_validator_revb_routed.png: $(TOPB_FINAL)/$(TOP_NAME).png
$(PICTURES):
	convert $< -strip -resize 1280x -colors 256 $@

# The test command of the README and of CI.
test: ci

# ---- Protocol models (outside CI) ------------------------------------------
model:
	$(MAKE) -C model

# ---- Bench, coverage and mutants on the RTL ----------------------------------
# Both levels run the same bench; the top's mutants are drawn over every
# module, the bank's included.
bench:
	$(SIGNOFF) run signoff/occ_validator.toml --only lock,design,bench,coverage,mutants --out build/ci/bench_top
	$(SIGNOFF) run signoff/occ_bank.toml --only lock,design,bench,coverage --out build/ci/bench_bank

# ---- Constraints and taps before routing -------------------------------------
early: place-occ_bank synth-occ_validator
	$(SIGNOFF) run signoff/occ_bank.toml --early build/occ_bank/placed.def --out build/ci/early_bank
	$(SIGNOFF) run signoff/occ_validator.toml --early $(TOP_NETLIST) --out build/ci/early_top

# ---- Floorplan and scan targets of the placed bank ---------------------------
check-floorplan: place-occ_bank
	$(PYTHON) checks/floorplan_check.py --level occ_bank --def build/occ_bank/placed.def

# ---- Supply bumps for the static drop check ----------------------------------
# The feed points are generated from the top's M9 straps and committed.
bumps: $(TOP_FINAL)/$(TOP_NAME).def
	$(PYTHON) flow/occ_validator/bumps.py --def $< --out signoff/occ_validator.bumps.toml

# ---- Targets that sign-off does not measure ------------------------------------
check-targets:
	$(PYTHON) checks/targets_check.py --pending signoff/pending

# Each check of the project's own, seen to fail on its bad inputs.
check-cases:
	$(PYTHON) tests/cases/floorplan_check/make_cases.py
	$(PYTHON) tests/cases/targets_check/make_cases.py

# ---- Four-state reset check on the RTL ------------------------------------------
fourstate: four-state four-state-fail-case

# ---- Continuous integration --------------------------------------------------
ci: bench fourstate place-occ_bank equivalence-occ_bank early check-floorplan

# ---- Sign-off of every level ---------------------------------------------------
# The bank's whole run comes first, since the top's run asks for it. The
# project's own checks follow on the final netlists, then the read-back of
# the hand-off views against the runs just made. Revision B follows in the
# same order.
signoff: all
	$(SIGNOFF) run signoff/occ_bank.toml -j 8
	$(PYTHON) checks/floorplan_check.py --level occ_bank --def build/occ_bank/placed.def
	$(PYTHON) checks/floorplan_check.py --level occ_validator --def $(TOP_PLACED) --bank-lef $(BANK_LEF)
	$(SIGNOFF) run signoff/occ_validator.toml -j 8
	$(MAKE) scan-shift-occ_bank scan-shift-occ_validator scan-shift-fail-case
	$(MAKE) four-state four-state-netlist four-state-fail-case
	$(MAKE) flat-timing flat-timing-fail-case
	$(PYTHON) checks/targets_check.py --pending signoff/pending
	$(MAKE) check-cases
	$(MAKE) handoff-readback handoff-readback-fail-case
	$(MAKE) revb-signoff
	$(MAKE) handoff-readback-revb

clean:
	rm -rf build/occ_bank build/occ_validator build/ci build/synth build/handoff build/scan \
	       build/fourstate build/flat build/targets build/revb build/handoff_revb \
	       build/handoff_work build/handoff_check
