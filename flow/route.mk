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
.PHONY: route eco sram-clock final gds lef liberty netlist spef sdc views handoff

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

# sram clock pins over the slew limit or far ahead of the latest register after the eco get buffers of their own,
# with the hold repair that this costs, routed on the eco's database
sram-clock: $(FLOW_BUILD_DIR)/sram_clock.odb

$(FLOW_BUILD_DIR)/sram_clock.odb: $(FLOW_BUILD_DIR)/eco.odb $(call stamp,flow/sram_clock.tcl)
	$(OPENROAD_ROUTE) flow/sram_clock.tcl > $(ROUTE_LOG)/sram_clock.log 2>&1 || (tail -40 $(ROUTE_LOG)/sram_clock.log; exit 1)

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
