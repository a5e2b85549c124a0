# Hand-off views of the routed block; LAYOUT comes from tools/tools.mk, the folders from flow/flow.mk

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SDC_DIR := $(HANDOFF_DIR)/sdc
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff

handoff: $(PNR_DIR)/final.odb $(PNR_DIR)/final.gds flow/handoff.tcl
	@mkdir -p $(HANDOFF_SDC_DIR)
	cp constraints/prach_analyzer.func.sdc constraints/prach_analyzer.shift.sdc $(HANDOFF_SDC_DIR)/
	grep -v '^set_driving_cell' constraints/prach_analyzer.interface.sdc > $(HANDOFF_SDC_DIR)/prach_analyzer.interface.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  env $(LAYOUT_ENV) CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) \
	    $(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/handoff_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(PNR_DIR)/final.gds $(HANDOFF_DIR)/prach_analyzer.gds
	cp $(PNR_DIR)/final.v $(HANDOFF_DIR)/prach_analyzer.v
	cp constraints/prach_analyzer.func.sdc constraints/prach_analyzer.shift.sdc \
	  constraints/prach_analyzer.interface.sdc $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)
