# pinout from the final database alone, so that it can join the views
PINOUT = $(OPENROAD_STAGE) scripts/pinout.tcl

.PHONY: pinout pinout-doc pinout-bad

pinout: $(VIEWS)/pinout.rst

$(VIEWS)/pinout.rst: $(FLOW_BUILD_DIR)/6_final.odb $(call stamp,scripts/pinout.tcl flow/common.tcl)
	$(PINOUT)

pinout-doc: $(VIEWS)/pinout.rst
	cp $< doc/pinout.rst

# the check must refuse an irq pad moved to the north side
pinout-bad: $(FLOW_BUILD_DIR)/6_final.odb
	mkdir -p build
	! PINOUT_CASE=tests/cases/pinout_moved_pad.tcl PINOUT_OUT=build/pinout_bad.rst $(PINOUT) > build/pinout_bad.txt 2>&1
	grep '^MISS irq is on the north side' build/pinout_bad.txt
	test ! -e build/pinout_bad.rst
