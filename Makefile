# prach_analyzer: RTL, bench, layout and sign-off

BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/prach_analyzer.toml

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
-include tools/equivalence.mk

.PHONY: all ci cases model-test bench signoff check-slvt test-slvt-check

all: place

# generated cases equal their generator, and the model's own checks
cases:
	$(PYTHON) model/make_cases.py --check

model-test:
	$(PYTHON) model/test_model.py

# bench, coverage and mutants on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# SLVT share of the placed cells
check-slvt: $(PNR_DIR)/4_place.def
	checks/slvt_share $<

test-slvt-check:
	tests/slvt_share_over_limit.sh

# landing checks
ci: cases model-test reset-check test-reset-check bench place check-floorplan test-floorplan-check \
    check-slvt test-slvt-check

signoff: layout
	$(SIGNOFF) run $(CONFIG)
