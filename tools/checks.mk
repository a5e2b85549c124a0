# Own checks that run the four-state simulator

SIMULATOR = poppy sim
CELL_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_L.sv
DESIGN_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

RESET_CHECK_DIR ?= $(BUILD)/checks

# the bench with the clock gate assertions bound in, one run per command
BENCH_SIMULATOR = $(SIMULATOR) --top prach_analyzer_tb

# directed tests of the root, STATUS and SRS_LEN rules
DIRECTED_SIMULATOR = $(SIMULATOR) --top prach_directed_tb

.PHONY: reset-check test-reset-check

# no control output unknown after reset, from an unknown start
reset-check:
	@mkdir -p $(RESET_CHECK_DIR)
	$(SIMULATOR) --top reset_xcheck_tb $(DESIGN_FILES) $(CELL_MODELS) tests/reset_xcheck_tb.sv > $(RESET_CHECK_DIR)/reset_check.log 2>&1 || { tail -20 $(RESET_CHECK_DIR)/reset_check.log; false; }
	@grep -q "RESET CHECK PASS" $(RESET_CHECK_DIR)/reset_check.log
	@echo "reset check: pass"

# the same check must fail when the resets are never asserted
test-reset-check:
	@mkdir -p $(RESET_CHECK_DIR)
	@if $(SIMULATOR) --top reset_xcheck_tb $(DESIGN_FILES) $(CELL_MODELS) tests/reset_xcheck_tb.sv +skip_reset > $(RESET_CHECK_DIR)/reset_check_bad.log 2>&1; then \
	  echo "reset check passed without a reset"; false; \
	fi
	@grep -q "RESET CHECK FAIL" $(RESET_CHECK_DIR)/reset_check_bad.log
	@echo "reset check: fails without a reset, as it must"

# Scan shift through every chain of the final layout's netlist, with the kit's RVT models renamed at run
# time for LVT and SLVT. A netlist runs from X with the cell models' specify blocks left out.
SCAN_STAGE ?= final
SCAN_DIR = $(BUILD)/checks/scan_shift
SCAN_NETLIST = $(SCAN_DIR)/$(SCAN_STAGE).v
# chains as stitched, or as ordered again on the clock tree for the stages after it
SCAN_CHAINS = $(if $(filter 4_% 5_%,$(SCAN_STAGE)),$(PNR_DIR)/scan_chains.txt,$(PNR_DIR)/6_cts_scan_chains.txt)
SCAN_SIMULATOR = $(SIMULATOR) --top scan_shift_tb -nospecify
SCAN_NETLIST_ENV = TECH_DIR=$(TECH_DIR) RESULTS_DIR=$(PNR_DIR) STAGE=$(SCAN_STAGE) NETLIST_OUT=$(SCAN_NETLIST)

.PHONY: check-scan-shift test-scan-shift-check

$(SCAN_NETLIST): $(PNR_DIR)/$(SCAN_STAGE).odb flow/write_netlist.tcl
	$(call logged,env $(SCAN_NETLIST_ENV) $(LAYOUT) flow/write_netlist.tcl,$(SCAN_DIR)/netlist.log)

check-scan-shift: $(SCAN_NETLIST)
	$(PYTHON) checks/scan_shift --netlist $< --chains $(SCAN_CHAINS) \
	  --simulator "$(SCAN_SIMULATOR)" --models $(CELL_MODELS) --work $(SCAN_DIR)/run

# the same check must fail with one link of a chain cut
test-scan-shift-check: $(SCAN_NETLIST)
	SIMULATOR="$(SCAN_SIMULATOR)" sh tests/scan_shift_cut_link.sh $< $(SCAN_CHAINS) \
	  $(CELL_MODELS)
