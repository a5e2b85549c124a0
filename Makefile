# prach_analyzer: RTL, bench, layout and sign-off

BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
# one layout, signed off at each speed grade: 1.1 GHz, which it is built for, and 1.0 GHz
CONFIG := signoff/prach_analyzer_1100.toml
CONFIG_1000 := signoff/prach_analyzer.toml

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include checks/checks.mk
include checks/cell_lists.mk
include tools/equivalence.mk
include flow/signoff.mk
include flow/handoff.mk
include eco/eco.mk

.PHONY: all ci cases model-test bench bench-1000 check-clock-gates test-clock-gate-checks signoff check-slvt check-slvt-final \
        test-slvt-check

all: place

# generated cases equal their generator, and the model's own checks
cases:
	$(PYTHON) model/make_cases.py --check

model-test:
	$(PYTHON) model/test_model.py

# bench, coverage and mutants on the RTL at the 1.1 GHz grade's clock, and the bench at 1.0 GHz
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/bench

bench-1000:
	$(SIGNOFF) run $(CONFIG_1000) --only lock,design,bench -j 6 --out $(BUILD)/signoff/bench_1000

# Directed tests beside the locked bench at both grades' periods, and each of them on a copy of the RTL with its
# fault put back
.PHONY: directed test-directed-check

directed:
	$(PYTHON) checks/directed_runs --simulator "$(DIRECTED_SIMULATOR)" --work $(BUILD)/checks/directed

test-directed-check:
	SIMULATOR="$(DIRECTED_SIMULATOR)" sh tests/directed_faults.sh

# Every bench run again under the simulator, with the clock gate assertions bound into the RTL. They stay
# out of design.json because sign-off's design check refuses a bench that binds into the design.
check-clock-gates:
	$(PYTHON) checks/clock_gate_runs --simulator "$(BENCH_SIMULATOR)" --models $(CELL_MODELS) \
	  --design design_1100.json --work $(BUILD)/checks/clock_gates/909
	$(PYTHON) checks/clock_gate_runs --simulator "$(BENCH_SIMULATOR)" --models $(CELL_MODELS) \
	  --design design.json --work $(BUILD)/checks/clock_gates/1000

test-clock-gate-checks:
	SIMULATOR="$(BENCH_SIMULATOR)" sh tests/clock_gate_checks_narrow_enable.sh $(CELL_MODELS)
	SIMULATOR="$(BENCH_SIMULATOR)" sh tests/clock_gate_checks_sram_enable.sh $(CELL_MODELS)

# SRAM access duty on the sustained workload at each grade's period, and the SRAM Liberty power it predicts
.PHONY: sram-duty test-sram-duty-check

sram-duty:
	$(PYTHON) checks/sram_duty --simulator "$(BENCH_SIMULATOR)" --models $(CELL_MODELS) --period 0.909 --period 1.0 \
	  --work $(BUILD)/checks/sram_duty --out $(BUILD)/checks/sram_duty/sram_duty.rst

# the same check must fail when a macro's line is missing or unparsed
test-sram-duty-check:
	SIMULATOR="$(BENCH_SIMULATOR)" sh tests/sram_duty_missing_line.sh $(CELL_MODELS)

# SLVT share of the placed cells
check-slvt: $(PNR_DIR)/4_place.def
	checks/slvt_share $<

test-slvt-check:
	tests/slvt_share_over_limit.sh

# landing checks: the RTL's bench, then the flow through placement and scan stitching, the stitched
# netlist against the RTL, the early sign-off and the own checks that need no routing
ci: cases model-test reset-check test-reset-check test-slvt-check test-fit-layer-rc test-rc-paths test-rc-correlation-sample \
    test-power-budget-check bench \
    bench-1000 directed test-directed-check check-clock-gates test-clock-gate-checks sram-duty test-sram-duty-check
	$(MAKE) stitch place-summary check-floorplan test-floorplan-check check-slvt
	$(MAKE) SCAN_STAGE=5_stitch check-scan-shift test-scan-shift-check
	$(MAKE) equivalence
	$(MAKE) early

# whole sign-off of the routed block, then every own check; each runs even if an earlier one failed
OWN_CHECKS := check-floorplan check-floorplan-final check-slvt-final check-scan-shift check-clock-tree check-reset-arcs \
              test-reset-arcs-check check-rc-correlation \
              check-stage-margins stage-loss hold-paths check-cell-lists test-floorplan-check test-slvt-check test-scan-shift-check test-clock-tree-check \
              test-rc-correlation-check test-rc-correlation-sample test-stage-margins-check test-cell-lists-check test-hold-buffers-check \
              test-hold-paths-check test-hold-compare-check test-stage-loss-check test-fit-layer-rc reset-check test-reset-check check-hold-buffers power-budget power-budget-1000 \
              test-power-budget-check check-clock-gates test-clock-gate-checks test-gate-picture test-handoff-compare \
              sram-duty test-sram-duty-check directed test-directed-check

# SIGNOFF_FLAGS=--record renews runs/signoff.csv; each grade's run keeps its own folder
signoff: layout
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(CONFIG_1000) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; done; \
	exit $$status

check-slvt-final: $(PNR_DIR)/final.def
	checks/slvt_share $<
