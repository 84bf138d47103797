ORFS_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            WORK_HOME=$(CURDIR)/build/flow NUM_CORES=4
SYNTH_RESULTS = build/flow/results/ihp-sg13g2/ingleton_rar/base
RTL_SOURCES = $(wildcard rtl/*.v)
OPENROAD = openroad -no_init -threads 4 -exit

.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-bad

synth: $(SYNTH_RESULTS)/1_synth.odb

$(SYNTH_RESULTS)/1_synth.odb: $(RTL_SOURCES) flow/config.mk constraints/ingleton_rar.sdc
	$(ORFS_MAKE) synth

floorplan: build/flow/floorplan.odb

build/flow/floorplan.odb: $(SYNTH_RESULTS)/1_synth.odb flow/common.tcl flow/floorplan.tcl constraints/ingleton_rar.sdc
	$(OPENROAD) flow/floorplan.tcl

build/flow/macros.odb: build/flow/floorplan.odb flow/common.tcl flow/macros.tcl
	$(OPENROAD) flow/macros.tcl

build/flow/pdn.odb: build/flow/macros.odb flow/common.tcl flow/pdn.tcl
	$(OPENROAD) flow/pdn.tcl

place: build/flow/place.odb

build/flow/place.odb: build/flow/pdn.odb flow/common.tcl flow/place.tcl constraints/ingleton_rar.sdc
	$(OPENROAD) flow/place.tcl

ci-flow: build/flow/place.odb
	$(OPENROAD) scripts/check_setup.tcl
	$(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-bad:
	! FLOORPLAN_DB=tests/cases/rotated_macro.tcl $(OPENROAD) scripts/check_floorplan.tcl
