# Own checks of the routed layout: clock trees, wire model and stage margins. LAYOUT comes from
# tools/tools.mk, and PNR_DIR and TECH_DIR from flow/flow.mk.

CHECKS_DIR = $(BUILD)/checks
ROUTED_STAGE ?= final
ROUTED_DB = $(PNR_DIR)/$(ROUTED_STAGE).odb
PARASITICS_DIR = $(CHECKS_DIR)/parasitics/$(ROUTED_STAGE)
CHECK_TOOLS = --layout "$(LAYOUT)" --tech-dir $(TECH_DIR) --sdc-dir constraints

.PHONY: parasitics check-clock-tree test-clock-tree-check check-rc-correlation test-rc-correlation-check \
        check-stage-margins test-stage-margins-check fit-layer-rc test-fit-layer-rc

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

# global-route estimate of the worst setup paths against extraction
check-rc-correlation: parasitics $(PNR_DIR)/7_global_route.odb
	$(PYTHON) checks/rc_correlation --estimated-database $(PNR_DIR)/7_global_route.odb \
	  --routed-database $(ROUTED_DB) --spef $(PARASITICS_DIR)/SS.spef $(CHECK_TOOLS) \
	  --work $(CHECKS_DIR)/rc_correlation

test-rc-correlation-check: parasitics $(PNR_DIR)/7_global_route.odb
	LAYOUT="$(LAYOUT)" sh tests/rc_correlation_wrong_capacitance.sh $(PNR_DIR)/7_global_route.odb \
	  $(ROUTED_DB) $(PARASITICS_DIR)/SS.spef $(TECH_DIR)

# slack lost from each stage's report to sign-off's parasitics, against the stage margins
check-stage-margins: parasitics
	$(PYTHON) checks/stage_margins --settings flow/settings.tcl --reports $(PNR_DIR)/reports \
	  --database $(ROUTED_DB) --spef-dir $(PARASITICS_DIR) $(CHECK_TOOLS) --work $(CHECKS_DIR)/stage_margins

test-stage-margins-check: parasitics
	LAYOUT="$(LAYOUT)" sh tests/stage_margins_claimed_slack.sh $(PNR_DIR)/reports $(ROUTED_DB) $(PARASITICS_DIR)

# layer resistance and capacitance fitted to the extraction, for the technology set-up
fit-layer-rc: parasitics
	$(PYTHON) checks/fit_layer_rc --def $(PNR_DIR)/$(ROUTED_STAGE).def --spef $(PARASITICS_DIR)/TT.spef \
	  --flow-values $(TECH_DIR)/parasitics.tcl --out $(CHECKS_DIR)/layer_rc/layer_rc.tsv

test-fit-layer-rc:
	sh tests/fit_layer_rc_known_values.sh
