# prach_analyzer: RTL, bench, layout and sign-off

BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/prach_analyzer.toml

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include checks/checks.mk
include tools/equivalence.mk
include flow/signoff.mk

.PHONY: all ci cases model-test bench signoff check-slvt test-slvt-check

all: place

# generated cases equal their generator, and the model's own checks
cases:
	$(PYTHON) model/make_cases.py --check

model-test:
	$(PYTHON) model/test_model.py

# bench, coverage and mutants on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/bench

# SLVT share of the placed cells
check-slvt: $(PNR_DIR)/4_place.def
	checks/slvt_share $<

test-slvt-check:
	tests/slvt_share_over_limit.sh

# landing checks: the RTL's bench, then the flow through placement and scan stitching, the stitched
# netlist against the RTL, the early sign-off and the own checks that need no routing
ci: cases model-test reset-check test-reset-check test-slvt-check test-fit-layer-rc bench
	$(MAKE) stitch place-summary check-floorplan test-floorplan-check check-slvt
	$(MAKE) SCAN_STAGE=5_stitch check-scan-shift test-scan-shift-check
	$(MAKE) equivalence
	$(MAKE) early

signoff: layout
	$(SIGNOFF) run $(CONFIG)
