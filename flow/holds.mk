HOLD_CELLS_DB ?= build/flow/6_final.odb
HOLD_CELLS_BAD = build/holds_bad

.PHONY: hold-cells hold-cells-bad

# delay cells of the final database by endpoint class and inserting stage; the stage databases lie beside it
hold-cells:
	mkdir -p build/holds
	HOLD_CELLS_DB=$(HOLD_CELLS_DB) HOLD_CELLS_LIST=build/holds/cells.txt $(OPENROAD) scripts/hold_cells.tcl \
	    > build/holds/hold_cells.rpt 2>&1; status=$$?; cat build/holds/hold_cells.rpt; exit $$status

# the count must refuse a final database without its stage databases, and a delay cell that reaches no sink
hold-cells-bad:
	rm -rf $(HOLD_CELLS_BAD) && mkdir -p $(HOLD_CELLS_BAD)/lone
	ln -s $(abspath $(HOLD_CELLS_DB)) $(HOLD_CELLS_BAD)/lone/6_final.odb
	! HOLD_CELLS_DB=$(HOLD_CELLS_BAD)/lone/6_final.odb $(OPENROAD) scripts/hold_cells.tcl > $(HOLD_CELLS_BAD)/lone.log 2>&1
	grep -q '^FAIL missing database .*/cts.odb' $(HOLD_CELLS_BAD)/lone.log
	! HOLD_CELLS_DB=$(HOLD_CELLS_DB) HOLD_CELLS_CASE=tests/cases/hold_cell_open.tcl $(OPENROAD) scripts/hold_cells.tcl \
	    > $(HOLD_CELLS_BAD)/open.log 2>&1
	grep -q '^FAIL [0-9]* delay cells reach no sink' $(HOLD_CELLS_BAD)/open.log
	@echo "hold-cells-bad: both bad inputs refused"
