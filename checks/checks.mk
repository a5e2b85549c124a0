# Own checks of the routed layout: clock trees, wire model and stage margins. LAYOUT comes from
# tools/tools.mk, and PNR_DIR and TECH_DIR from flow/flow.mk.

CHECKS_DIR = $(BUILD)/checks
ROUTED_STAGE ?= final
ROUTED_DB = $(PNR_DIR)/$(ROUTED_STAGE).odb
PARASITICS_DIR = $(CHECKS_DIR)/parasitics/$(ROUTED_STAGE)
CHECK_TOOLS = --layout "$(LAYOUT)" --tech-dir $(TECH_DIR) --sdc-dir constraints

.PHONY: parasitics check-clock-tree test-clock-tree-check check-rc-correlation test-rc-correlation-check \
        test-rc-correlation-sample \
        check-stage-margins stage-loss test-stage-loss-check test-stage-margins-check fit-layer-rc test-fit-layer-rc worst-paths \
        path-reports gate-enable-paths test-gate-enable-paths rc-paths test-rc-paths

# sign-off's SPEF where its last run read this layout, else the kit's extraction
parasitics: $(ROUTED_DB)
	$(PYTHON) checks/parasitics --def $(PNR_DIR)/$(ROUTED_STAGE).def --database $(ROUTED_DB) \
	  --layout "$(LAYOUT)" --tech-dir $(TECH_DIR) --out $(PARASITICS_DIR)

# insertion delay, skew and clock-pin slew at every corner and mode
check-clock-tree: parasitics
	$(PYTHON) checks/clock_tree --database $(ROUTED_DB) --spef-dir $(PARASITICS_DIR) $(CHECK_TOOLS) \
	  --work $(CHECKS_DIR)/clock_tree

test-clock-tree-check: parasitics
	LAYOUT="$(LAYOUT)" sh tests/clock_tree_slow_leaf.sh $(ROUTED_DB) $(PARASITICS_DIR)
	LAYOUT="$(LAYOUT)" sh tests/clock_tree_late_sram.sh $(ROUTED_DB) $(PARASITICS_DIR)

# The routed layout's worst setup paths on sign-off's parasitics (func, SS): the set on which the wire
# model and the stage margins are judged
WORST_PATHS = $(CHECKS_DIR)/worst_paths/func_ss.tsv

worst-paths: $(WORST_PATHS)

$(WORST_PATHS): parasitics
	@mkdir -p $(@D)
	env TECH_DIR=$(TECH_DIR) SDC_DIR=constraints MODE=func CORNER=SS MODEL=spef DATABASE=$(ROUTED_DB) \
	  PARASITICS=$(PARASITICS_DIR)/SS.spef COUNT=500 OUT=$@ $(LAYOUT) checks/path_delays.tcl > $(@D)/func_ss.log 2>&1 \
	  || { tail -20 $(@D)/func_ss.log; rm -f $@; false; }

# global-route estimate of those paths against extraction
check-rc-correlation: $(WORST_PATHS) $(PNR_DIR)/7_global_route.odb
	$(PYTHON) checks/rc_correlation --worst $(WORST_PATHS) --estimated-database $(PNR_DIR)/7_global_route.odb \
	  $(CHECK_TOOLS) --work $(CHECKS_DIR)/rc_correlation

test-rc-correlation-check: $(WORST_PATHS) $(PNR_DIR)/7_global_route.odb
	LAYOUT="$(LAYOUT)" sh tests/rc_correlation_wrong_capacitance.sh $(WORST_PATHS) $(PNR_DIR)/7_global_route.odb \
	  $(TECH_DIR)

# a sample of paths without a layout, in which one path whose cells changed is 8% off
test-rc-correlation-sample:
	sh tests/rc_correlation_changed_cells.sh

# For the record, after check-rc-correlation, whose work it reads: the sample's share of wire delay and, for paths
# whose global-route delay is off extraction by over 3%, each long net's estimated against extracted capacitance
# and resistance and its routed layers. It judges nothing.
rc-paths: $(WORST_PATHS) $(PNR_DIR)/7_global_route.odb
	$(PYTHON) checks/rc_paths --worst $(WORST_PATHS) --estimated $(CHECKS_DIR)/rc_correlation/estimated.tsv \
	  --estimated-database $(PNR_DIR)/7_global_route.odb --def $(PNR_DIR)/$(ROUTED_STAGE).def \
	  --parasitics $(PARASITICS_DIR)/SS.spef $(CHECK_TOOLS) --work $(CHECKS_DIR)/rc_paths | tee $(CHECKS_DIR)/rc_paths.txt
	@grep -q "judges nothing" $(CHECKS_DIR)/rc_paths.txt

test-rc-paths:
	sh tests/rc_paths_unread_line.sh

# slack lost on those paths from each stage, on its own database and model, to sign-off
check-stage-margins: $(WORST_PATHS)
	$(PYTHON) checks/stage_margins --settings flow/settings.tcl --worst $(WORST_PATHS) --stage-dir $(PNR_DIR) \
	  $(CHECK_TOOLS) --work $(CHECKS_DIR)/stage_margins

# the same paths' loss from each stage split into its parts (clocks, setup, cells added or changed and the step
# that did it, wires and loads), for the record; it fails only where it cannot read a stage
stage-loss: $(WORST_PATHS)
	$(PYTHON) checks/stage_loss --worst $(WORST_PATHS) --stage-dir $(PNR_DIR) --parasitics $(PARASITICS_DIR)/SS.spef \
	  $(CHECK_TOOLS) --work $(CHECKS_DIR)/stage_loss > $(CHECKS_DIR)/stage_loss.txt || { tail -5 $(CHECKS_DIR)/stage_loss.txt; false; }
	@grep -A3 "^placement:" $(CHECKS_DIR)/stage_loss.txt | head -4

test-stage-loss-check: $(WORST_PATHS)
	LAYOUT="$(LAYOUT)" TECH_DIR=$(TECH_DIR) sh tests/stage_loss_missing_stage.sh $(WORST_PATHS) $(PNR_DIR) \
	  $(PARASITICS_DIR)/SS.spef

test-stage-margins-check: $(WORST_PATHS)
	LAYOUT="$(LAYOUT)" sh tests/stage_margins_zero_margin.sh $(WORST_PATHS) $(PNR_DIR)

# layer resistance and capacitance fitted to the extraction, for the technology set-up
# The signal and clock rows, which placement and the tree builder use, keep their values unless
# FIT_LAYER_RC_KEEP is emptied: a refit of every row moved the tree's insertion by 23 ps. Kept rows are copied
# from the table, not from the technology set-up, whose signal row is the table's scaled for placement.
FIT_LAYER_RC_KEEP ?= signal clock

fit-layer-rc: parasitics
	$(PYTHON) checks/fit_layer_rc --def $(PNR_DIR)/$(ROUTED_STAGE).def --spef $(PARASITICS_DIR)/TT.spef \
	  --flow-values flow/layer_rc.tsv --keep $(FIT_LAYER_RC_KEEP) --out $(CHECKS_DIR)/layer_rc/layer_rc.tsv

test-fit-layer-rc:
	sh tests/fit_layer_rc_known_values.sh

# the five worst setup paths at SS and hold paths at FF in each mode, and the hold buffers by kind of path
PATH_REPORTS = $(foreach mode,func shift,$(CHECKS_DIR)/paths/$(mode)_ss_setup.txt $(CHECKS_DIR)/paths/$(mode)_ff_hold.txt)

path-reports: parasitics
	@mkdir -p $(CHECKS_DIR)/paths
	@for mode in func shift; do \
	  for check in SS:max:setup FF:min:hold; do \
	    corner=$${check%%:*}; rest=$${check#*:}; delay=$${rest%%:*}; name=$${rest#*:}; \
	    out=$(CHECKS_DIR)/paths/$${mode}_$$(echo $$corner | tr A-Z a-z)_$$name.txt; \
	    env TECH_DIR=$(TECH_DIR) SDC_DIR=constraints MODE=$$mode CORNER=$$corner DELAY=$$delay \
	      DATABASE=$(ROUTED_DB) PARASITICS=$(PARASITICS_DIR)/$$corner.spef OUT=$$out \
	      $(LAYOUT) checks/report_paths.tcl > $$out.log 2>&1 || { tail -20 $$out.log; exit 1; }; \
	    grep -q "slack" $$out || { echo "no path in $$out"; exit 1; }; \
	    echo "wrote $$out"; \
	  done; \
	done
	$(PYTHON) checks/path_summary $(PATH_REPORTS) > $(CHECKS_DIR)/paths/summary.txt
	@cat $(CHECKS_DIR)/paths/summary.txt
	$(PYTHON) checks/hold_buffers --netlist $(PNR_DIR)/final.v --out $(CHECKS_DIR)/paths/hold_buffers.txt

# setup of the SRAM clock gates' enables at SS, every gate with its worst path
gate-enable-paths: parasitics
	@mkdir -p $(CHECKS_DIR)/paths
	env TECH_DIR=$(TECH_DIR) SDC_DIR=constraints MODE=func CORNER=SS DATABASE=$(ROUTED_DB) \
	  PARASITICS=$(PARASITICS_DIR)/SS.spef OUT=$(CHECKS_DIR)/paths/gate_enable_paths.txt \
	  $(LAYOUT) checks/gate_enable_paths.tcl > $(CHECKS_DIR)/paths/gate_enable_paths.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/paths/gate_enable_paths.log; exit 1; }
	@grep -q "slack" $(CHECKS_DIR)/paths/gate_enable_paths.txt || { echo "no enable path timed"; exit 1; }
	@head -30 $(CHECKS_DIR)/paths/gate_enable_paths.txt

# the same report must fail with an SRAM clocked past its gate
test-gate-enable-paths: parasitics
	LAYOUT="$(LAYOUT)" sh tests/gate_enable_paths_bypassed_gate.sh $(ROUTED_DB) $(PARASITICS_DIR)/SS.spef $(TECH_DIR)

# Hold buffers against release 1.4's limits (specification, Power)
HOLD_BUFFERS_MAX := 450
HOLD_SCAN_LINKS_MAX := 150

.PHONY: check-hold-buffers

check-hold-buffers: $(PNR_DIR)/final.v
	@mkdir -p $(CHECKS_DIR)/paths
	$(PYTHON) checks/hold_buffers --netlist $(PNR_DIR)/final.v --max-total $(HOLD_BUFFERS_MAX) \
	  --max-scan-links $(HOLD_SCAN_LINKS_MAX) --out $(CHECKS_DIR)/paths/hold_buffers.txt

# Power by unit and class, clock gates and free-running registers, from the last sign-off's power by
# instance and activity at each grade's clock, against the SRAMs' and the logic's limits of the grade
# (specification, Power)
POWER_BUDGET_SIGNOFF ?= $(BUILD)/signoff/prach_analyzer_1100
POWER_BUDGET_SIGNOFF_1000 ?= $(BUILD)/signoff/prach_analyzer

.PHONY: power-budget power-budget-1000 test-power-budget-check

power-budget: $(PNR_DIR)/final.def
	@mkdir -p $(CHECKS_DIR)/power
	$(PYTHON) checks/power_budget --instances $(POWER_BUDGET_SIGNOFF)/power/instances.tsv \
	  --activity $(POWER_BUDGET_SIGNOFF)/activity/activity.tcl --def $(PNR_DIR)/final.def \
	  --sram-max 45.6 --other-max 18.9 --out $(CHECKS_DIR)/power/budget.txt --tsv $(CHECKS_DIR)/power/budget.tsv

power-budget-1000: $(PNR_DIR)/final.def
	@mkdir -p $(CHECKS_DIR)/power
	$(PYTHON) checks/power_budget --instances $(POWER_BUDGET_SIGNOFF_1000)/power/instances.tsv \
	  --activity $(POWER_BUDGET_SIGNOFF_1000)/activity/activity.tcl --def $(PNR_DIR)/final.def \
	  --sram-max 41.6 --other-max 17.2 --out $(CHECKS_DIR)/power/budget_1000.txt \
	  --tsv $(CHECKS_DIR)/power/budget_1000.tsv

test-power-budget-check:
	sh tests/power_budget_unread_activity.sh

# the hold buffer check on a netlist whose clock tree pins lack a register
.PHONY: test-hold-buffers-check

test-hold-buffers-check:
	sh tests/hold_buffers_missing_clock_pin.sh

# the worst hold path through each hold buffer at FF in both modes, and the buffers by the clock branches at
# the two ends of those paths
HOLD_PATHS = $(foreach mode,func shift,$(CHECKS_DIR)/paths/$(mode)_ff_hold_paths.tsv)

.PHONY: hold-paths test-hold-paths-check

hold-paths: parasitics check-clock-tree
	@mkdir -p $(CHECKS_DIR)/paths
	@for mode in func shift; do \
	  out=$(CHECKS_DIR)/paths/$${mode}_ff_hold_paths.tsv; \
	  env TECH_DIR=$(TECH_DIR) SDC_DIR=constraints MODE=$$mode CORNER=FF DATABASE=$(ROUTED_DB) \
	    PARASITICS=$(PARASITICS_DIR)/FF.spef OUT=$$out \
	    $(LAYOUT) checks/hold_paths.tcl > $$out.log 2>&1 || { tail -20 $$out.log; rm -f $$out; exit 1; }; \
	  grep "^hold paths:" $$out.log; \
	done
	$(PYTHON) checks/hold_buffers --netlist $(PNR_DIR)/final.v --clock-pins $(CHECKS_DIR)/clock_tree/func_FF.tsv \
	  $(foreach file,$(HOLD_PATHS),--paths $(file)) --out $(CHECKS_DIR)/paths/hold_causes.txt

test-hold-paths-check:
	sh tests/hold_paths_missing_buffer.sh

# this layout's hold buffers against another's (HOLD_BEFORE: a build folder with its final netlist and FF hold
# paths, as make hold-paths leaves them), by the pairs of clock branches that exchange their short paths
.PHONY: hold-compare test-hold-compare-check

hold-compare: hold-paths
	@test -n "$(HOLD_BEFORE)" || { echo "hold compare: FAIL, give HOLD_BEFORE=FOLDER"; false; }
	$(PYTHON) checks/hold_compare --layout before $(HOLD_BEFORE)/pnr/final.v \
	  $(HOLD_BEFORE)/checks/paths/func_ff_hold_paths.tsv --layout this $(PNR_DIR)/final.v \
	  $(CHECKS_DIR)/paths/func_ff_hold_paths.tsv | tee $(CHECKS_DIR)/paths/hold_compare.txt

test-hold-compare-check:
	sh tests/hold_compare_missing_buffer.sh

# scan chains drawn over the die and the SRAMs, one colour a chain, to show the order of the links
SCAN_PICTURE_CHAINS ?= $(PNR_DIR)/6_cts_scan_chains.txt
SCAN_PICTURE_LEF = $(shell sed -n 's/^set tech(lef_macros) {\(.*\)}$$/\1/p' $(TECH_DIR)/technology.tcl)

.PHONY: scan-picture test-scan-picture

scan-picture: $(PNR_DIR)/final.odb $(TECH_DIR)/technology.tcl
	$(PYTHON) checks/scan_picture --def $(PNR_DIR)/final.def --chains $(SCAN_PICTURE_CHAINS) \
	  $(addprefix --lef ,$(SCAN_PICTURE_LEF)) --out $(PNR_DIR)/scan_links.png --title "prach_analyzer scan chains"

# the picture must refuse a listing with a flop that is not in the layout
test-scan-picture: $(PNR_DIR)/final.odb
	PYTHON=$(PYTHON) sh tests/scan_picture_missing_flop.sh $(PNR_DIR)/final.def $(SCAN_PICTURE_CHAINS)

# spare cell groups over the die, the SRAMs and the placed cells, one colour a unit, each with its reach
SPARE_PICTURE_LEF = $(SCAN_PICTURE_LEF) $(shell sed -n 's/^set tech(lef_cells) {\(.*\)}$$/\1/p' $(TECH_DIR)/technology.tcl)

.PHONY: spare-picture test-spare-picture

spare-picture: $(PNR_DIR)/final.odb $(TECH_DIR)/technology.tcl
	$(PYTHON) checks/spare_picture --def $(PNR_DIR)/final.def --plan $(PNR_DIR)/spare_plan.txt \
	  --settings flow/settings.tcl $(addprefix --lef ,$(SPARE_PICTURE_LEF)) --out $(PNR_DIR)/final_spares.png

# the picture must refuse a layout that lacks a planned group
test-spare-picture: $(PNR_DIR)/final.odb
	PYTHON=$(PYTHON) sh tests/spare_picture_missing_group.sh $(PNR_DIR)/final.def $(PNR_DIR)/spare_plan.txt

# every register coloured by the clock gate whose branch it sits on, with the gates, the die and the SRAMs
.PHONY: gate-picture test-gate-picture

gate-picture: $(PNR_DIR)/final.def $(TECH_DIR)/technology.tcl
	$(PYTHON) checks/gate_picture --def $(PNR_DIR)/final.def --tech $(TECH_DIR)/technology.tcl \
	  --out $(CHECKS_DIR)/gate_picture.png

# the picture must refuse a layout whose clock has lost its port or reaches a logic gate
test-gate-picture: $(PNR_DIR)/final.def $(TECH_DIR)/technology.tcl
	PYTHON=$(PYTHON) sh tests/gate_picture_missing_clock.sh $(PNR_DIR)/final.def $(TECH_DIR)/technology.tcl

# Core reset assertion through the synchronizers' clear arcs, at SS in both modes on sign-off's parasitics, at
# the layout's grade
.PHONY: check-reset-arcs test-reset-arcs-check

check-reset-arcs: parasitics
	@mkdir -p $(CHECKS_DIR)/reset_arcs
	@status=0; for mode in func shift; do \
	  env TECH_DIR=$(TECH_DIR) SDC_DIR=constraints MODE=$$mode DATABASE=$(ROUTED_DB) PARASITICS=$(PARASITICS_DIR)/SS.spef \
	    OUT=$(CHECKS_DIR)/reset_arcs/$$mode.txt $(LAYOUT) checks/reset_arcs.tcl > $(CHECKS_DIR)/reset_arcs/$$mode.log 2>&1 \
	    || status=1; \
	  grep -q "^reset arcs: pass in $$mode" $(CHECKS_DIR)/reset_arcs/$$mode.log || { tail -5 $(CHECKS_DIR)/reset_arcs/$$mode.log; status=1; }; \
	  grep -v "^ \|^$$\|^-\|^Startpoint\|^Endpoint\|^Path" $(CHECKS_DIR)/reset_arcs/$$mode.txt; \
	done; \
	if [ $$status -eq 0 ]; then echo "reset arcs: pass"; else echo "reset arcs: FAIL"; fi; exit $$status

# the same check must fail with a core cycle too short for the port gates
test-reset-arcs-check: parasitics
	LAYOUT="$(LAYOUT)" sh tests/reset_arcs_short_cycle.sh $(ROUTED_DB) $(PARASITICS_DIR)/SS.spef $(TECH_DIR)
