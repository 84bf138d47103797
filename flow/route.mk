FLOW_BUILD_DIR = build/flow
FLOW_RESULTS = $(FLOW_BUILD_DIR)/results/ihp-sg13g2/ingleton_rar/base
VIEWS = $(FLOW_BUILD_DIR)/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func scan capture bist
ROUTE_LOG = $(FLOW_BUILD_DIR)/logs
OPENROAD_STAGE = FLOW_BUILD=$(FLOW_BUILD_DIR) openroad -no_init -threads 4 -exit
# routing and the eco take eight threads, which fixes their results too
OPENROAD_ROUTE = FLOW_BUILD=$(FLOW_BUILD_DIR) openroad -no_init -threads 8 -exit
OPENROAD_VIEW = $(OPENROAD_STAGE) flow/views.tcl
STREAM_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_BUILD_DIR)) NUM_CORES=4

.DEFAULT_GOAL := handoff
.PHONY: route eco sram-clock sram-skew-trial final gds lef liberty netlist spef sdc views handoff

route: $(FLOW_BUILD_DIR)/route.odb

$(FLOW_BUILD_DIR)/route.odb: $(FLOW_BUILD_DIR)/cts.odb $(call stamp,flow/route.tcl flow/common.tcl constraints/ingleton_rar.sdc)
	mkdir -p $(ROUTE_LOG) $(FLOW_BUILD_DIR)/reports
	$(OPENROAD_ROUTE) flow/route.tcl > $(ROUTE_LOG)/route.log 2>&1 || (tail -40 $(ROUTE_LOG)/route.log; exit 1)

# repairs on the extracted parasitics of the routed database, with only the touched nets routed again
eco: $(FLOW_BUILD_DIR)/eco.odb

$(FLOW_BUILD_DIR)/eco.odb: $(FLOW_BUILD_DIR)/route.odb $(call stamp,flow/eco.tcl flow/route.tcl flow/common.tcl constraints/ingleton_rar.sdc)
	$(OPENROAD_ROUTE) flow/eco.tcl > $(ROUTE_LOG)/eco.log 2>&1 || (tail -40 $(ROUTE_LOG)/eco.log; exit 1)

# the nets of the worst routed setup paths, with their lengths from placement to the detailed route
.PHONY: route-correlation route-correlation-bad layer-rc layer-rc-bad
route-correlation: $(FLOW_BUILD_DIR)/route.odb
	$(OPENROAD_STAGE) scripts/route_correlation.tcl

# the report must refuse a stage whose database is missing
route-correlation-bad:
	! CORRELATION_STAGE=missing $(OPENROAD_STAGE) scripts/route_correlation.tcl > build/route_correlation_bad.txt 2>&1
	grep -q '^FAIL missing' build/route_correlation_bad.txt

# layer resistance and capacitance fitted to the slow-corner extraction of the routed database
layer-rc: $(FLOW_BUILD_DIR)/route.odb
	$(OPENROAD_STAGE) scripts/layer_rc.tcl
	python3 scripts/layer_rc.py $(FLOW_BUILD_DIR)/reports/layer_lengths_route.txt $(FLOW_BUILD_DIR)/route_slow.spef 1.12

# the fit must refuse a length on a layer that the design has no value for
layer-rc-bad: $(FLOW_BUILD_DIR)/route.odb
	! python3 scripts/layer_rc.py tests/cases/layer_lengths_bad.txt $(FLOW_BUILD_DIR)/route_slow.spef 1.12 > build/layer_rc_bad.txt 2>&1
	grep -q '^FAIL unknown layer Metal9' build/layer_rc_bad.txt

# sram clock pins over the slew limit after the eco get a buffer of their own, routed on the eco's database
sram-clock: $(FLOW_BUILD_DIR)/sram_clock.odb

$(FLOW_BUILD_DIR)/sram_clock.odb: $(FLOW_BUILD_DIR)/eco.odb $(call stamp,flow/sram_clock.tcl)
	$(OPENROAD_ROUTE) flow/sram_clock.tcl > $(ROUTE_LOG)/sram_clock.log 2>&1 || (tail -40 $(ROUTE_LOG)/sram_clock.log; exit 1)

# trial, outside the build: every func sram clock pin held within 0.5 ns of the latest register by a chain
# of buffers beside it, and the holds that this costs repaired, on a copy of the eco's database in build/skew,
# then the clock check on the stage's extraction, the final database, sign-off's layout timing checks on it
# and the clock check on sign-off's slow-corner extraction
SKEW_CHECKS = placement,parasitics,electrical,slack,corners,clocks,routing,antenna,constrained

sram-skew-trial: $(FLOW_BUILD_DIR)/eco.odb
	rm -rf build/skew && mkdir -p build/skew/reports
	for file in eco.odb eco_slow.spef eco_fast.spef; do ln -s $(abspath $(FLOW_BUILD_DIR))/$$file build/skew/$$file; done
	FLOW_BUILD=build/skew openroad -no_init -threads 8 -exit flow/sram_skew_trial.tcl > build/skew/sram_skew.log 2>&1 \
	    || (tail -40 build/skew/sram_skew.log; exit 1)
	CLOCK_DB=build/skew/sram_clock.odb CLOCK_SPEF=build/skew/sram_clock_slow.spef $(OPENROAD) scripts/check_clock.tcl
	FLOW_BUILD=build/skew $(OPENROAD) flow/finish.tcl > build/skew/finish.log 2>&1 || (tail -40 build/skew/finish.log; exit 1)
	signoff run signoff/ingleton_rar.toml -D layout=build/skew --only $(SKEW_CHECKS) -j 4 --out build/signoff/skew
	CLOCK_DB=build/skew/6_final.odb CLOCK_SPEF=build/signoff/skew/parasitics/slow_1p08V_125C.spef $(OPENROAD) scripts/check_clock.tcl

final: $(FLOW_BUILD_DIR)/6_final.odb

$(FLOW_BUILD_DIR)/6_final.odb $(FLOW_BUILD_DIR)/6_final.v $(FLOW_RESULTS)/6_final.def &: $(FLOW_BUILD_DIR)/sram_clock.odb $(call stamp,flow/finish.tcl)
	$(OPENROAD_STAGE) flow/finish.tcl > $(ROUTE_LOG)/finish.log 2>&1 || (tail -40 $(ROUTE_LOG)/finish.log; exit 1)

# stream with the kit's cells, pads, bond pads and srams, then pins, seal ring, front-end fill and metal fill
gds: $(FLOW_BUILD_DIR)/6_final.gds

$(FLOW_BUILD_DIR)/6_final.gds: $(FLOW_RESULTS)/6_final.def $(call stamp,scripts/gds_pins.py scripts/gds_fill.py scripts/gds_metal_fill.py scripts/gds_finish.sh)
	mkdir -p $(FLOW_BUILD_DIR)/logs/ihp-sg13g2/ingleton_rar/base
	$(STREAM_MAKE) do-gds > $(ROUTE_LOG)/stream.log 2>&1 || (tail -40 $(ROUTE_LOG)/stream.log; exit 1)
	scripts/gds_finish.sh $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.def $@ > $(ROUTE_LOG)/gds.log 2>&1 \
	    || (tail -40 $(ROUTE_LOG)/gds.log; exit 1)

netlist: $(FLOW_BUILD_DIR)/6_final.v

lef: $(VIEWS)/ingleton_rar.lef

$(VIEWS)/ingleton_rar.lef: $(FLOW_BUILD_DIR)/6_final.odb $(call stamp,flow/views.tcl)
	VIEW=lef $(OPENROAD_VIEW) > $(ROUTE_LOG)/view_lef.log 2>&1 || (tail -40 $(ROUTE_LOG)/view_lef.log; exit 1)

liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ingleton_rar_$(corner).lib)

$(VIEWS)/ingleton_rar_%.lib: $(FLOW_BUILD_DIR)/6_final.odb $(call stamp,flow/views.tcl constraints/ingleton_rar.sdc)
	VIEW=lib VIEW_CORNER=$* $(OPENROAD_VIEW) > $(ROUTE_LOG)/view_lib_$*.log 2>&1 || (tail -40 $(ROUTE_LOG)/view_lib_$*.log; exit 1)

spef: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ingleton_rar_$(corner).spef)

$(VIEWS)/ingleton_rar_%.spef: $(FLOW_BUILD_DIR)/6_final.odb $(call stamp,flow/views.tcl)
	VIEW=spef VIEW_CORNER=$* $(OPENROAD_VIEW) > $(ROUTE_LOG)/view_spef_$*.log 2>&1 || (tail -40 $(ROUTE_LOG)/view_spef_$*.log; exit 1)

sdc: $(foreach mode,$(VIEW_MODES),$(VIEWS)/ingleton_rar_$(mode).sdc)

$(VIEWS)/ingleton_rar_%.sdc: $(FLOW_BUILD_DIR)/6_final.odb $(call stamp,flow/views.tcl constraints/ingleton_rar.sdc)
	VIEW=sdc VIEW_MODE=$* $(OPENROAD_VIEW) > $(ROUTE_LOG)/view_sdc_$*.log 2>&1 || (tail -40 $(ROUTE_LOG)/view_sdc_$*.log; exit 1)

views: gds lef liberty netlist spef sdc pinout

# the views and the reports of the whole sign-off run on them
handoff: views handoff-reports
