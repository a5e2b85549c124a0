# Metal-only change on the release's routed layout: patched sources, their synthesis, the change on the final
# database, its checks, sign-off and hand-off. A change sets its variables in eco/change.mk.

-include eco/change.mk

ECO_NEEDS := ECO_CONFIG ECO_PATCHES ECO_PLAN_SCRIPT ECO_PLAN_TEST
ECO_MISSING := $(strip $(foreach name,$(ECO_NEEDS),$(if $(strip $($(name))),,$(name))))

ECO_OWN_CHECKS := eco-check-floorplan eco-test-floorplan-check eco-check-slvt eco-check-scan-shift \
                  eco-check-clock-tree eco-check-cell-lists eco-reset-check eco-test-timing-check eco-test-picture \
                  eco-test-plan-check
ECO_TARGETS := eco-sources eco-synth eco-bench eco-layout eco-timing eco-signoff eco-own-checks $(ECO_OWN_CHECKS) \
               eco-handoff eco-test-handoff-check eco-picture

.PHONY: $(ECO_TARGETS)

ifneq ($(ECO_MISSING),)

# no change on the main line
$(ECO_TARGETS):
	@echo "eco: no metal-only change is defined: eco/change.mk must set $(ECO_MISSING)"; exit 1

else

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYN_DIR := $(ECO_DIR)/syn
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_NETLIST := $(ECO_SYN_DIR)/prach_analyzer.v
ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(basename $(notdir $(ECO_CONFIG)))
ECO_RUNS ?=
BENCH_FILE := tb/prach_analyzer_tb.sv
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

eco-sources: $(ECO_DIR)/design.json
eco-synth: $(ECO_NETLIST)

# A fresh copy of the sources of record with the patches applied; a patch that no longer applies exactly fails.
$(BUILD)/stamps/eco_sources: $(RTL_FILES) $(BENCH_FILE) $(ECO_PATCHES) design.json eco/design.py FORCE
	$(content_stamp)

$(ECO_DIR)/design.json: $(BUILD)/stamps/eco_sources
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp $(RTL_FILES) $(ECO_SRC)/rtl/
	cp $(BENCH_FILE) $(ECO_SRC)/tb/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
	    || { echo "eco: $$patch does not apply to the sources"; exit 1; }; \
	done
	$(PYTHON) eco/design.py --design design.json --src $(ECO_SRC) $(addprefix --run ,$(ECO_RUNS)) --out $@

# synthesis of the patched RTL, the reference of the changed layout
$(ECO_RTL_FILES): $(ECO_DIR)/design.json ;

$(BUILD)/stamps/eco_synth: $(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl $(TECH_FILES) FORCE
	$(content_stamp)

$(ECO_NETLIST): $(BUILD)/stamps/eco_synth
	@mkdir -p $(ECO_SYN_DIR)
	$(call logged,$(SYNTHESIS) $(ECO_SYN_DIR) $(TECH_DIR)/technology.tcl constraints/prach_analyzer.func.sdc $(ECO_RTL_FILES),$(ECO_SYN_DIR)/synth.log)

# bench, coverage and mutants of the patched RTL
eco-bench: $(ECO_DIR)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/eco_bench

# The change starts from the release's final layout as make rebuilds it.
ECO_START_DEF ?= $(PNR_DIR)/final.def
ECO_PLAN := $(ECO_DIR)/plan.tsv
ECO_SCRIPTS := eco/settings.tcl $(LAYOUT_SCRIPTS)
ECO_ENV = TECH_DIR=$(TECH_DIR) RESULTS_DIR=$(ECO_PNR_DIR) SDC_DIR=constraints PLAN=$(ECO_PLAN)

eco-layout: $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/reports/change_timing.txt \
            $(ECO_NETLIST)

# spare gates and tapped nets, found by function on the start layout
$(BUILD)/stamps/eco_plan: $(ECO_START_DEF) $(ECO_PLAN_SCRIPT) eco/spare_logic.py $(TECH_DIR)/technology.tcl FORCE
	$(content_stamp)

$(ECO_PLAN): $(BUILD)/stamps/eco_plan
	@mkdir -p $(ECO_PNR_DIR)
	$(PYTHON) $(ECO_PLAN_SCRIPT) --def $(ECO_START_DEF) --tech $(TECH_DIR)/technology.tcl --out $@

# connections and routing of the changed nets, with every other wire held
$(BUILD)/stamps/eco_change: $(ECO_START_DEF) $(ECO_PLAN) eco/change.tcl $(ECO_SCRIPTS) $(TECH_FILES) FORCE
	$(content_stamp)

$(ECO_PNR_DIR)/route.def: $(BUILD)/stamps/eco_change
	$(call logged,env $(ECO_ENV) START_DEF=$(ECO_START_DEF) ROUTE_DEF=$@ $(LAYOUT) eco/change.tcl,$(ECO_PNR_DIR)/logs/1_change.log)

$(ECO_PNR_DIR)/final.def: $(ECO_PNR_DIR)/route.def $(ECO_START_DEF) $(ECO_PLAN) eco/splice.py
	$(PYTHON) eco/splice.py --start $(ECO_START_DEF) --routed $< --plan $(ECO_PLAN) --out $@

# checks of the changed layout, its database and netlist
$(ECO_PNR_DIR)/final.odb: $(ECO_PNR_DIR)/final.def eco/finish.tcl $(ECO_SCRIPTS)
	$(call logged,env $(ECO_ENV) $(LAYOUT) eco/finish.tcl,$(ECO_PNR_DIR)/logs/2_finish.log)

$(ECO_PNR_DIR)/final.v: $(ECO_PNR_DIR)/final.odb ;

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.def flow/gds_merge.py $(TECH_DIR)/technology.tcl
	$(call logged,$(PYTHON) flow/gds_merge.py --tech $(TECH_DIR)/technology.tcl --def $< --out $@,$(ECO_PNR_DIR)/logs/3_gds.log)

# the change's own margins on the paths through it, with the flow's extraction
$(ECO_PNR_DIR)/reports/change_timing.txt: $(ECO_PNR_DIR)/final.odb eco/timing.tcl $(ECO_SCRIPTS)
	$(call logged,env $(ECO_ENV) REPORT=$@ $(LAYOUT) eco/timing.tcl,$(ECO_PNR_DIR)/logs/4_timing.log)

# the plan's own check of the changed netlist must refuse a wrong tap
eco-test-plan-check: $(ECO_START_DEF) $(TECH_DIR)/technology.tcl
	sh $(ECO_PLAN_TEST) $(ECO_START_DEF) $(TECH_DIR)/technology.tcl

# the timing check must refuse the change under a margin above its slack
eco-test-timing-check: $(ECO_PNR_DIR)/final.odb $(ECO_PLAN)
	LAYOUT="$(LAYOUT)" sh tests/change_timing_margin.sh $(ECO_PNR_DIR) $(ECO_PLAN) $(TECH_DIR)

# The same paths on sign-off's parasitics of the changed layout, and of the release's before the change. Both
# parasitics come from sign-off, so this runs after make signoff and the change's own sign-off.
eco-timing: $(ECO_PNR_DIR)/final.odb
	$(call logged,env $(ECO_ENV) SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics \
	  REPORT=$(ECO_PNR_DIR)/reports/change_timing_signoff.txt $(LAYOUT) eco/timing.tcl,$(ECO_PNR_DIR)/logs/5_timing_signoff.log)
	$(call logged,env $(ECO_ENV) RESULTS_DIR=$(PNR_DIR) SPEF_DIR=$(BUILD)/signoff/$(basename $(notdir $(CONFIG)))/parasitics BEFORE=1 \
	  REPORT=$(ECO_PNR_DIR)/reports/change_timing_before.txt $(LAYOUT) eco/timing.tcl,$(ECO_PNR_DIR)/logs/6_timing_before.log)
	@cat $(ECO_PNR_DIR)/reports/change_timing_before.txt $(ECO_PNR_DIR)/reports/change_timing.txt \
	  $(ECO_PNR_DIR)/reports/change_timing_signoff.txt

# sign-off of the change's configuration, then its own checks and the touched paths; SIGNOFF_FLAGS as for signoff
eco-signoff: eco-layout
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-timing || { echo "own check failed: eco-timing"; status=1; }; \
	exit $$status

# Own checks of the changed layout. Stage margins and the RC correlation stand as the release's: the change
# keeps every stage's database but the last.
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_DESIGN_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DIR)/design.json'))['files']))")

eco-own-checks:
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; done; \
	exit $$status

# the change's spares as planned, every other spare tied and unloaded, and the spacing to complete groups
eco-check-floorplan: $(ECO_PNR_DIR)/final.def $(ECO_PLAN) $(ECO_NETLIST)
	$(PYTHON) checks/floorplan_check --def $(ECO_PNR_DIR)/final.def --settings flow/settings.tcl \
	  --tech $(TECH_DIR)/technology.tcl --netlist $(ECO_NETLIST) --spare-plan $(PNR_DIR)/spare_plan.txt \
	  --spares-used $(ECO_PLAN)

eco-test-floorplan-check: $(ECO_PNR_DIR)/final.def $(ECO_PLAN)
	sh tests/floorplan_check_unplanned_spare.sh $(ECO_PNR_DIR)/final.def $(ECO_PLAN) $(PNR_DIR)/spare_plan.txt

eco-check-slvt: $(ECO_PNR_DIR)/final.def
	checks/slvt_share $<

# every chain of the release, shifted through the changed netlist
$(ECO_CHECKS_DIR)/scan_shift/final.v: $(ECO_PNR_DIR)/final.odb flow/write_netlist.tcl
	$(call logged,env $(ECO_ENV) STAGE=final NETLIST_OUT=$@ $(LAYOUT) flow/write_netlist.tcl,$(ECO_CHECKS_DIR)/scan_shift/netlist.log)

eco-check-scan-shift: $(ECO_CHECKS_DIR)/scan_shift/final.v
	$(PYTHON) checks/scan_shift --netlist $< --chains $(PNR_DIR)/6_cts_scan_chains.txt \
	  --simulator "$(SCAN_SIMULATOR)" --models $(CELL_MODELS) --work $(ECO_CHECKS_DIR)/scan_shift/run

# skew, insertion, clock transition and SRAM leads on sign-off's parasitics of the changed layout
eco-check-clock-tree: $(ECO_PNR_DIR)/final.odb
	$(PYTHON) checks/parasitics --def $(ECO_PNR_DIR)/final.def --database $(ECO_PNR_DIR)/final.odb \
	  --layout "$(LAYOUT)" --tech-dir $(TECH_DIR) --out $(ECO_CHECKS_DIR)/parasitics
	$(PYTHON) checks/clock_tree --database $(ECO_PNR_DIR)/final.odb --spef-dir $(ECO_CHECKS_DIR)/parasitics \
	  $(CHECK_TOOLS) --work $(ECO_CHECKS_DIR)/clock_tree

eco-check-cell-lists: $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v
	$(PYTHON) checks/cell_lists --netlist $(ECO_PNR_DIR)/final.v --def $(ECO_PNR_DIR)/final.def \
	  --tech $(TECH_DIR)/technology.tcl

# no control output unknown after reset, on the patched RTL
eco-reset-check: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory reset-check DESIGN_FILES="$(ECO_DESIGN_FILES)" RESET_CHECK_DIR=$(ECO_CHECKS_DIR)

# Hand-off of the change: every view from the changed database, the spare list with the change's spares, and
# which views differ from the release's (make handoff)
ECO_HANDOFF_DIR := $(BUILD)/handoff_eco
ECO_HANDOFF = HANDOFF_PNR_DIR=$(ECO_PNR_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR)

eco-handoff: $(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.gds
	$(MAKE) --no-print-directory $(ECO_HANDOFF) handoff-views
	$(PYTHON) eco/spare_list.py --list $(ECO_HANDOFF_DIR)/prach_analyzer.spare_cells.txt --plan $(ECO_PLAN)
	@status=0; \
	$(MAKE) --no-print-directory $(ECO_HANDOFF) check-handoff || status=1; \
	$(PYTHON) eco/compare_views.py --release $(HANDOFF_DIR) --change $(ECO_HANDOFF_DIR) \
	  --out $(ECO_HANDOFF_DIR)/views_against_release.txt || status=1; \
	exit $$status

eco-test-handoff-check:
	@status=0; \
	$(MAKE) --no-print-directory $(ECO_HANDOFF) test-handoff-check || status=1; \
	sh tests/compare_views_changed_lef.sh $(HANDOFF_DIR) $(ECO_HANDOFF_DIR) || status=1; \
	exit $$status

# the change over the release's layout: rerouted wires by layer, its spare gates and the cells at its ends
eco-picture: $(ECO_PNR_DIR)/final.def $(ECO_PLAN) $(TECH_DIR)/technology.tcl
	$(PYTHON) checks/change_picture --start-def $(ECO_START_DEF) --def $(ECO_PNR_DIR)/final.def --plan $(ECO_PLAN) \
	  $(addprefix --lef ,$(SPARE_PICTURE_LEF)) --out $(ECO_PNR_DIR)/final_change.png

# the picture must refuse a plan that reroutes a net the changed layout lacks
eco-test-picture: $(ECO_PNR_DIR)/final.def $(ECO_PLAN)
	PYTHON=$(PYTHON) sh tests/change_picture_missing_net.sh $(ECO_START_DEF) $(ECO_PNR_DIR)/final.def $(ECO_PLAN) \
	  $(TECH_DIR)/technology.tcl

endif
