# Own checks that run the four-state simulator

SIMULATOR = poppy sim
CELL_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_L.sv
DESIGN_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: reset-check test-reset-check

# no control output unknown after reset, from an unknown start
reset-check:
	@mkdir -p $(BUILD)/checks
	$(SIMULATOR) --top reset_xcheck_tb $(DESIGN_FILES) $(CELL_MODELS) tests/reset_xcheck_tb.sv > $(BUILD)/checks/reset_check.log 2>&1 || { tail -20 $(BUILD)/checks/reset_check.log; false; }
	@grep -q "RESET CHECK PASS" $(BUILD)/checks/reset_check.log
	@echo "reset check: pass"

# the same check must fail when the resets are never asserted
test-reset-check:
	@mkdir -p $(BUILD)/checks
	@if $(SIMULATOR) --top reset_xcheck_tb $(DESIGN_FILES) $(CELL_MODELS) tests/reset_xcheck_tb.sv +skip_reset > $(BUILD)/checks/reset_check_bad.log 2>&1; then \
	  echo "reset check passed without a reset"; false; \
	fi
	@grep -q "RESET CHECK FAIL" $(BUILD)/checks/reset_check_bad.log
	@echo "reset check: fails without a reset, as it must"
