# Cell lists of the technology set-up on the final layout. PNR_DIR, TECH_DIR and PYTHON come from flow/flow.mk.

.PHONY: check-cell-lists test-cell-lists-check

# written together with the final database
$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/final.odb ;

check-cell-lists: $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(TECH_DIR)/technology.tcl
	$(PYTHON) checks/cell_lists --netlist $(PNR_DIR)/final.v --def $(PNR_DIR)/final.def \
	  --tech $(TECH_DIR)/technology.tcl

# the check must refuse a don't-use cell, and the set-up a platform that it would widen
test-cell-lists-check: $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(TECH_DIR)/technology.tcl
	PYTHON=$(PYTHON) sh tests/cell_lists_dont_use.sh $(PNR_DIR) $(TECH_DIR)/technology.tcl
	PYTHON=$(PYTHON) sh tests/cell_lists_narrowing.sh
