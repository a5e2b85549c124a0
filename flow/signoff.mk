# Early sign-off and a summary of the placed layout for the CI log; included after flow/flow.mk

SIGNOFF ?= signoff
CONFIG ?= signoff/prach_analyzer_1100.toml
CONFIG_1000 ?= signoff/prach_analyzer.toml
EARLY_DIR := $(BUILD)/signoff/early

.PHONY: early early-1100 early-1000 place-summary

# constraints and taps of the placed and stitched layout, in every mode and corner, at each grade; the two
# runs go side by side
early: $(PNR_DIR)/5_stitch.odb
	$(MAKE) --no-print-directory -j 2 early-1100 early-1000

early-1100:
	$(SIGNOFF) run $(CONFIG) --early $(PNR_DIR)/5_stitch.def --out $(EARLY_DIR)

early-1000:
	$(SIGNOFF) run $(CONFIG_1000) --early $(PNR_DIR)/5_stitch.def --out $(EARLY_DIR)_1000

# Cells leave out taps and SRAMs. Timing is that of placement, at the slow corner with estimated wires (ps).
place-summary: $(PNR_DIR)/4_place.odb
	@awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" { if ($$3 ~ /^TAPCELL/) taps++; else if ($$3 ~ /^fakeram/) macros++; else cells++ } \
	  END { if (!cells) exit 1; printf "placed: %d cells, %d SRAMs, %d taps\n", cells, macros, taps }' \
	  $(PNR_DIR)/4_place.def
	@awk '/utilization/ { found = 1; printf "placed: area %s um2 with the SRAMs, utilization %s\n", $$3, $$5 } \
	  END { exit !found }' $(PNR_DIR)/reports/4_place_area.txt
	@awk '/^wns max/ { wns = $$3 } /^tns max/ { tns = $$3 } /^worst slack max/ { setup = $$4 } \
	  /^worst slack min/ { hold = $$4 } \
	  END { if (wns == "" || tns == "" || setup == "" || hold == "") exit 1; \
	        printf "placed at SS: WNS %s ps, TNS %s ps, worst setup slack %s ps, worst hold slack %s ps\n", wns, tns, setup, hold }' \
	  $(PNR_DIR)/reports/4_place_timing.txt
