# Layout flow of prach_analyzer: technology set-up, synthesis, floorplan, placement, scan, clock tree,
# routing, change and finish.
# SYNTHESIS and LAYOUT come from tools/tools.mk.

BUILD ?= build
TECH_DIR := $(BUILD)/tech
SYN_DIR := $(BUILD)/syn
PNR_DIR := $(BUILD)/pnr
PYTHON ?= python3
OPENROAD ?= openroad -exit

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := constraints/prach_analyzer.func.sdc constraints/prach_analyzer.shift.sdc constraints/prach_analyzer.grade.sdc \
             constraints/prach_analyzer.interface.sdc
TECH_FILES := $(TECH_DIR)/technology.tcl $(TECH_DIR)/tracks.tcl $(TECH_DIR)/parasitics.tcl
LAYOUT_SCRIPTS := flow/common.tcl flow/settings.tcl flow/extraction.tcl
NETLIST := $(SYN_DIR)/prach_analyzer.v

LAYOUT_ENV = TECH_DIR=$(TECH_DIR) RESULTS_DIR=$(PNR_DIR) SDC_DIR=constraints NETLIST=$(NETLIST) PYTHON=$(PYTHON)

.PHONY: tech synth floorplan place stitch cts route eco finish layout pictures check-floorplan check-floorplan-final \
        test-floorplan-check FORCE

tech: $(TECH_DIR)/technology.tcl
synth: $(NETLIST)
floorplan: $(PNR_DIR)/3_scan.odb
place: $(PNR_DIR)/4_place.odb $(PNR_DIR)/4_place.png
stitch: $(PNR_DIR)/5_stitch.odb
cts: $(PNR_DIR)/6_cts.odb
route: $(PNR_DIR)/8_route.odb
eco: $(PNR_DIR)/9_eco.odb
finish: $(PNR_DIR)/final.odb $(PNR_DIR)/final.gds $(PNR_DIR)/final.png
layout: finish

# A stamp holds the hashes of a stage's inputs and is replaced only when they change, so that a stage
# runs again on new content and not on a new time stamp.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# runs a logged step; the log's tail shows on failure
define logged
	@mkdir -p $(dir $(2))
	@echo "$(1) > $(2)"
	@$(1) > $(2) 2>&1 || { tail -30 $(2); false; }
endef

# technology set-up
$(BUILD)/stamps/tech: flow/technology.py flow/layer_rc.tsv FORCE
	$(content_stamp)

$(TECH_FILES) &: $(BUILD)/stamps/tech
	$(PYTHON) flow/technology.py --out $(TECH_DIR)

# synthesis
$(BUILD)/stamps/synth: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(TECH_FILES) FORCE
	$(content_stamp)

$(NETLIST): $(BUILD)/stamps/synth
	@mkdir -p $(SYN_DIR)
	$(call logged,$(SYNTHESIS) $(SYN_DIR) $(TECH_DIR)/technology.tcl constraints/prach_analyzer.func.sdc $(RTL_FILES),$(SYN_DIR)/synth.log)

# floorplan, power grid and scan swap
$(BUILD)/stamps/floorplan: $(NETLIST) $(SDC_FILES) flow/floorplan.tcl $(LAYOUT_SCRIPTS) $(TECH_FILES) FORCE
	$(content_stamp)

$(PNR_DIR)/1_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call logged,env $(LAYOUT_ENV) $(LAYOUT) flow/floorplan.tcl,$(PNR_DIR)/logs/1_floorplan.log)

$(BUILD)/stamps/power: $(PNR_DIR)/1_floorplan.odb flow/power.tcl $(LAYOUT_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/2_power.odb: $(BUILD)/stamps/power
	$(call logged,env $(LAYOUT_ENV) $(LAYOUT) flow/power.tcl,$(PNR_DIR)/logs/2_power.log)

$(BUILD)/stamps/scan: $(PNR_DIR)/2_power.odb flow/scan.tcl $(LAYOUT_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/3_scan.odb: $(BUILD)/stamps/scan
	$(call logged,env $(LAYOUT_ENV) $(LAYOUT) flow/scan.tcl,$(PNR_DIR)/logs/3_scan.log)

# global placement, its timing and picture
$(BUILD)/stamps/place: $(PNR_DIR)/3_scan.odb $(SDC_FILES) flow/place.tcl flow/spares.tcl flow/spares.py \
                       $(LAYOUT_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/4_place.odb: $(BUILD)/stamps/place
	$(call logged,env $(LAYOUT_ENV) $(LAYOUT) flow/place.tcl,$(PNR_DIR)/logs/4_place.log)

$(PNR_DIR)/4_place.png: $(PNR_DIR)/4_place.odb flow/picture.tcl
	$(call logged,env TECH_DIR=$(TECH_DIR) DEF=$(PNR_DIR)/4_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl,$(PNR_DIR)/logs/4_place_picture.log)

# scan chains, by location on the placed layout
$(BUILD)/stamps/stitch: $(PNR_DIR)/4_place.odb $(SDC_FILES) flow/stitch.tcl $(LAYOUT_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/5_stitch.odb: $(BUILD)/stamps/stitch
	$(call logged,env $(LAYOUT_ENV) $(LAYOUT) flow/stitch.tcl,$(PNR_DIR)/logs/5_stitch.log)

# clock trees and repair at both corners
$(BUILD)/stamps/cts: $(PNR_DIR)/5_stitch.odb $(SDC_FILES) flow/cts.tcl flow/scan_order.tcl flow/sram_clock.tcl flow/spares.tcl \
                     $(LAYOUT_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/6_cts.odb: $(BUILD)/stamps/cts
	$(call logged,env $(LAYOUT_ENV) $(LAYOUT) flow/cts.tcl,$(PNR_DIR)/logs/6_cts.log)

# global and detailed route
$(BUILD)/stamps/global_route: $(PNR_DIR)/6_cts.odb $(SDC_FILES) flow/global_route.tcl flow/sram_clock.tcl \
                              $(LAYOUT_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/7_global_route.odb: $(BUILD)/stamps/global_route
	$(call logged,env $(LAYOUT_ENV) $(LAYOUT) flow/global_route.tcl,$(PNR_DIR)/logs/7_global_route.log)

$(BUILD)/stamps/route: $(PNR_DIR)/7_global_route.odb $(SDC_FILES) flow/detailed_route.tcl $(LAYOUT_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/8_route.odb: $(BUILD)/stamps/route
	$(call logged,env $(LAYOUT_ENV) $(LAYOUT) flow/detailed_route.tcl,$(PNR_DIR)/logs/8_route.log)

# sign-off's extraction of the detailed route, for the change stage
SIGNOFF ?= signoff
ROUTE_PARASITICS := $(BUILD)/signoff/route/parasitics

$(ROUTE_PARASITICS)/SS.spef $(ROUTE_PARASITICS)/FF.spef &: $(PNR_DIR)/8_route.odb
	$(call logged,$(SIGNOFF) run signoff/prach_analyzer_1100.toml --only parasitics -D layout=$(PNR_DIR)/8_route --out $(BUILD)/signoff/route,$(PNR_DIR)/logs/8_route_parasitics.log)

# change on the routed layout
$(BUILD)/stamps/eco: $(PNR_DIR)/8_route.odb $(ROUTE_PARASITICS)/SS.spef $(ROUTE_PARASITICS)/FF.spef $(SDC_FILES) \
                     flow/eco.tcl $(LAYOUT_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/9_eco.odb: $(BUILD)/stamps/eco
	$(call logged,env $(LAYOUT_ENV) ROUTE_PARASITICS=$(ROUTE_PARASITICS) $(LAYOUT) flow/eco.tcl,$(PNR_DIR)/logs/9_eco.log)

# fill, final database and DEF, GDS and picture
$(BUILD)/stamps/finish: $(PNR_DIR)/9_eco.odb flow/finish.tcl $(LAYOUT_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/final.odb: $(BUILD)/stamps/finish
	$(call logged,env $(LAYOUT_ENV) $(LAYOUT) flow/finish.tcl,$(PNR_DIR)/logs/10_finish.log)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb flow/gds_merge.py $(TECH_DIR)/technology.tcl
	$(call logged,$(PYTHON) flow/gds_merge.py --tech $(TECH_DIR)/technology.tcl --def $(PNR_DIR)/final.def --out $@,$(PNR_DIR)/logs/10_final_gds.log)

$(PNR_DIR)/final.png: $(PNR_DIR)/final.odb flow/picture.tcl
	$(call logged,env TECH_DIR=$(TECH_DIR) DEF=$(PNR_DIR)/final.def IMAGE=$@ IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl,$(PNR_DIR)/logs/10_final_picture.log)

# large pictures for the run records: the final layout and the placement density
pictures: $(PNR_DIR)/final_large.png $(PNR_DIR)/4_place_density.png

$(PNR_DIR)/final_large.png: $(PNR_DIR)/final.odb flow/picture.tcl
	$(call logged,env TECH_DIR=$(TECH_DIR) DEF=$(PNR_DIR)/final.def IMAGE=$@ IMAGE_WIDTH=2400 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl,$(PNR_DIR)/logs/10_final_large_picture.log)

$(PNR_DIR)/4_place_density.png: $(PNR_DIR)/4_place.odb flow/picture.tcl
	$(call logged,env TECH_DIR=$(TECH_DIR) DEF=$(PNR_DIR)/4_place.def IMAGE=$@ IMAGE_WIDTH=2400 HEAT_MAP=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl,$(PNR_DIR)/logs/4_place_density.log)

# floorplan and scan targets on the placed layout
check-floorplan: $(PNR_DIR)/4_place.odb
	$(PYTHON) checks/floorplan_check --def $(PNR_DIR)/4_place.def --settings flow/settings.tcl \
	  --tech $(TECH_DIR)/technology.tcl --netlist $(NETLIST) --spare-plan $(PNR_DIR)/spare_plan.txt

# the same targets on the final layout, where the spares must still be as planned
check-floorplan-final: $(PNR_DIR)/final.odb
	$(PYTHON) checks/floorplan_check --def $(PNR_DIR)/final.def --settings flow/settings.tcl \
	  --tech $(TECH_DIR)/technology.tcl --netlist $(NETLIST) --spare-plan $(PNR_DIR)/spare_plan.txt

# the check must refuse a layout with a rotated SRAM, a missing spare group or a loaded spare output
test-floorplan-check: $(PNR_DIR)/4_place.odb
	sh tests/floorplan_check_rotated_macro.sh $(PNR_DIR)/4_place.def
	sh tests/floorplan_check_removed_spare_group.sh $(PNR_DIR)/4_place.def $(PNR_DIR)/spare_plan.txt
	sh tests/floorplan_check_loaded_spare.sh $(PNR_DIR)/4_place.def $(PNR_DIR)/spare_plan.txt
	sh tests/floorplan_check_inverted_scan_enable.sh
