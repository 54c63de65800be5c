# Pilaster-ICU build. Every result lands under build/, which may be a link.
SIGNOFF_CONFIG := signoff/pilaster_icu.toml
CHECK_VIEWS    := --modes func,shift --rst-bound
SIGNOFF_CORES  ?= 8
SIGNOFF_FLAGS  ?=
PYTHON         ?= python3
.DEFAULT_GOAL  := help

include flow/flow.mk
include flow/backend.mk

.PHONY: help model cases bench function early xcheck check ci signoff

help:
	@echo "model     model tests and the step schedule"
	@echo "cases     regenerate the bench vectors in tests/cases"
	@echo "bench     sign-off design and bench checks on the RTL"
	@echo "function  sign-off lock, design, bench and mutants"
	@echo "synth floorplan scan_swap pdn place cts groute route eco vt_eco leakage finish views   flow stages"
	@echo "early     sign-off constraint and tap checks on the placed database"
	@echo "xcheck    four-state reset simulation"
	@echo "check     floorplan and scan targets on the placed database"
	@echo "ci        what CI runs"
	@echo "signoff   every stage, the sign-off run and the own checks"

# MODEL
model:
	$(PYTHON) -m unittest discover -s model
	$(PYTHON) model/schedule.py

cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

xcheck:
	scripts/reset_xcheck.sh

# LAYOUT CHECKS
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(ICU_BUILD)/placed.odb -j $(SIGNOFF_CORES) --out build/signoff/early

check: check_floorplan

ci:
	bash .ci/run

# SIGN-OFF
# Every stage to GDS and the views, then the sign-off run and the project's own
# checks on the final layout and netlist. Each check runs even when one before
# it failed, and the target fails if any did or if the verdict is not PASS
# (SIGNOFF OPEN, with rows in a pending list, exits 0).
signoff: views
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory clock_report || failed="$$failed clock_report"; \
	$(MAKE) --no-print-directory check_floorplan || failed="$$failed check_floorplan"; \
	scripts/scan_shift.sh $(ICU_BUILD)/final/final.odb || failed="$$failed scan_shift"; \
	scripts/reset_xcheck.sh --netlist $(ICU_BUILD)/views/pilaster_icu.v --work build/reset_xcheck_final \
	  || failed="$$failed reset_xcheck"; \
	$(PYTHON) scripts/vt_share.py $(ICU_BUILD)/final/final.odb || failed="$$failed vt_share"; \
	scripts/check_views.sh --work build/check_views --threads 4 $(CHECK_VIEWS) $(ICU_BUILD)/views $(ICU_BUILD)/final/final.gds \
	  || failed="$$failed check_views"; \
	$(MAKE) --no-print-directory port_insertion || failed="$$failed port_insertion"; \
	verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	  build/signoff/pilaster_icu/report.json 2>/dev/null); \
	[ "$$verdict" = PASS ] || failed="$$failed verdict:$${verdict:-unread}"; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF TARGET FAILED:$$failed"; exit 1; fi; \
	echo "SIGN-OFF TARGET: SIGNOFF PASS and own checks passed"
