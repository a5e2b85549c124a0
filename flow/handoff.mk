# Hand-off views of the routed block and their read-back. LAYOUT comes from tools/tools.mk, the folders and
# OPENROAD from flow/flow.mk.

HANDOFF_DIR ?= $(BUILD)/handoff
# the routed layout of the views; the scan chains and the spare plan are the release's in any case
HANDOFF_PNR_DIR ?= $(PNR_DIR)
# The 1.1 GHz grade's constraints and timing views stand in the folder itself, the 1.0 GHz grade's in
# grade_1000 below it, each resolved and read back against its own sign-off run.
HANDOFF_SIGNOFF_DIR ?= $(BUILD)/signoff/prach_analyzer_1100
HANDOFF_1000_DIR = $(HANDOFF_DIR)/grade_1000
HANDOFF_1000_SIGNOFF_DIR ?= $(BUILD)/signoff/prach_analyzer
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_TIMER ?= sta -no_splash -threads 1 -exit

.PHONY: handoff handoff-views check-handoff check-handoff-timing check-handoff-views test-handoff-check \
        handoff-compare test-handoff-compare

handoff: handoff-views
	$(MAKE) --no-print-directory check-handoff

# Views from the routed database, which is not built here. The parasitics are sign-off's own, so the run
# also needs a sign-off run of this very layout. The constraints are resolved in OpenROAD, the timer that
# sign-off resolves them in: the layout tool's own measure of the mean arrival chose another reference pin,
# 1.0 ps off sign-off's setup slack at FF.
handoff-views:
	@for file in $(HANDOFF_PNR_DIR)/final.odb $(HANDOFF_PNR_DIR)/final.def $(HANDOFF_PNR_DIR)/final.gds \
	  $(PNR_DIR)/6_cts_scan_chains.txt $(PNR_DIR)/spare_plan.txt; do \
	  test -f $$file || { echo "handoff: no $$file, run make layout and make signoff first"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_1000_DIR)
	$(PYTHON) checks/handoff_parasitics --def $(HANDOFF_PNR_DIR)/final.def --signoff-dir $(HANDOFF_SIGNOFF_DIR) \
	  --out $(HANDOFF_DIR)
	jobs=; for grade in 909:$(HANDOFF_DIR) 1000:$(HANDOFF_1000_DIR); do \
	  period=$${grade%%:*}; folder=$${grade#*:}; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    env TECH_DIR=$(TECH_DIR) DEF=$(HANDOFF_PNR_DIR)/final.def HANDOFF_DIR=$(HANDOFF_DIR) SDC_DIR=constraints \
	      CORE_PERIOD=$$period MODE=$$mode CORNER=$$corner OUT=$$folder/prach_analyzer_$${mode}_$$corner.sdc \
	      $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$${period}_$${mode}_$$corner.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; done; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for grade in 909:$(HANDOFF_DIR) 1000:$(HANDOFF_1000_DIR); do \
	  period=$${grade%%:*}; folder=$${grade#*:}; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    test -s $$folder/prach_analyzer_$${mode}_$$corner.sdc \
	      || { tail -20 $(HANDOFF_WORK)/sdc_$${period}_$${mode}_$$corner.log; status=1; }; \
	  done; done; \
	done; exit $$status
	for grade in 909:$(HANDOFF_DIR) 1000:$(HANDOFF_1000_DIR); do \
	  period=$${grade%%:*}; folder=$${grade#*:}; \
	  for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	    grep -v '^set_driving_cell' $$folder/prach_analyzer_$${mode}_$$corner.sdc \
	      > $(HANDOFF_WORK)/prach_analyzer_$${period}_$${mode}_$$corner.view.sdc; \
	    views=timing; [ $$period$$corner$$mode = 909SSfunc ] && views=all; \
	    env $(LAYOUT_ENV) RESULTS_DIR=$(HANDOFF_PNR_DIR) CORNER=$$corner MODE=$$mode VIEWS=$$views HANDOFF_DIR=$(HANDOFF_DIR) \
	      VIEW_DIR=$$folder VIEW_SDC=$(HANDOFF_WORK)/prach_analyzer_$${period}_$${mode}_$$corner.view.sdc \
	      $(LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/views_$${period}_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(HANDOFF_WORK)/views_$${period}_$${mode}_$$corner.log; exit 1; }; \
	  done; done; \
	done
	cp $(HANDOFF_PNR_DIR)/final.gds $(HANDOFF_DIR)/prach_analyzer.gds
	cp $(PNR_DIR)/6_cts_scan_chains.txt $(HANDOFF_DIR)/prach_analyzer.scan_chains.txt
	$(PYTHON) flow/spares.py list --def $(HANDOFF_PNR_DIR)/final.def --plan $(PNR_DIR)/spare_plan.txt \
	  --out $(HANDOFF_DIR)/prach_analyzer.spare_cells.txt
	@ls $(HANDOFF_DIR)

# read-back of the views; both checks run even if the first fails
check-handoff:
	@status=0; \
	$(MAKE) --no-print-directory check-handoff-timing || status=1; \
	$(MAKE) --no-print-directory check-handoff-views || status=1; \
	exit $$status

check-handoff-timing:
	@status=0; \
	$(PYTHON) checks/handoff_timing --handoff-dir $(HANDOFF_DIR) --signoff-timing $(HANDOFF_SIGNOFF_DIR)/timing \
	  --tech-dir $(TECH_DIR) --timer "$(HANDOFF_TIMER)" --work $(HANDOFF_WORK)/timing || status=1; \
	$(PYTHON) checks/handoff_timing --handoff-dir $(HANDOFF_DIR) --sdc-dir $(HANDOFF_1000_DIR) \
	  --signoff-timing $(HANDOFF_1000_SIGNOFF_DIR)/timing --tech-dir $(TECH_DIR) --timer "$(HANDOFF_TIMER)" \
	  --work $(HANDOFF_WORK)/timing_1000 || status=1; \
	exit $$status

check-handoff-views:
	$(PYTHON) checks/handoff_views --lef $(HANDOFF_DIR)/prach_analyzer.lef --gds $(HANDOFF_DIR)/prach_analyzer.gds \
	  --netlist $(HANDOFF_DIR)/prach_analyzer.v --tech-dir $(TECH_DIR)

# both checks must refuse a bad view: a port budget changed, a pin moved or renamed
test-handoff-check:
	@status=0; \
	TIMER="$(HANDOFF_TIMER)" sh tests/handoff_timing_budget.sh $(HANDOFF_DIR) $(HANDOFF_SIGNOFF_DIR)/timing $(TECH_DIR) || status=1; \
	sh tests/handoff_views_moved_pin.sh $(HANDOFF_DIR) $(TECH_DIR) || status=1; \
	exit $$status

# The views of this spin against an earlier release's (HANDOFF_BEFORE, its hand-off folder): the abstract
# must be equal but for the order of its pins, and the chains keep their ports and clocks.
handoff-compare:
	@test -n "$(HANDOFF_BEFORE)" || { echo "handoff-compare: set HANDOFF_BEFORE to the earlier release's views"; exit 1; }
	$(PYTHON) eco/compare_views.py --spin --release $(HANDOFF_BEFORE) --change $(HANDOFF_DIR) \
	  --out $(HANDOFF_DIR)/views_against_release.txt

test-handoff-compare:
	sh tests/compare_views_spin_chain_clock.sh
