ECO1 = build/eco1
ECO1_PATCHES := $(wildcard eco/*.patch)
ECO1_INPUTS := $(sort $(shell find rtl tb doc tests/cases -type f -not -name '*.pyc')) design.json $(ECO1_PATCHES)

.PHONY: eco1-source eco1-bench

eco1-source: $(ECO1)/source.done

# a new file gets a stamp dated 1970, so the list of inputs is a prerequisite of its own
$(ECO1)/inputs.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO1_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1)/source.done: $(ECO1)/inputs.txt $(call stamp,$(ECO1_INPUTS))
	rm -rf $(ECO1)/src $@
	mkdir -p $(ECO1)/src/tests
	cp -r rtl tb doc design.json $(ECO1)/src
	cp -r tests/cases $(ECO1)/src/tests
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1)/src -p1 -N --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

# the sign-off design and bench checks of the eco's configuration, on the patched copy
eco1-bench: $(ECO1)/source.done
	signoff run signoff/ingleton_rar_eco1.toml --only design,bench -j 4 --out $(ECO1)/signoff/bench

# reference netlist: the patched copy through the project's synthesis
ECO1_MAP = build/eco1_map

.PHONY: eco1-synth eco1-map eco1-map-bad eco1-patch

eco1-synth: $(ECO1)/1_synth.v

$(ECO1)/1_synth.v: $(call stamp,eco/rtl.patch $(RTL_SOURCES) flow/config.mk constraints/ingleton_rar.sdc scripts/eco1_synth.sh)
	scripts/eco1_synth.sh
	mkdir -p $(@D)
	cp $(ECO1_MAP)/1_synth.v $@

# the patch: changed cones against release 1.2's final netlist, cut at its equivalent nets and mapped on the
# spare types, then checked by simulation and proof
eco1-map: $(ECO1_MAP)/patch.json

# nets wired on Via3 or above are kept out of the cuts, since a metal-only change can't route them again, and so
# are the nets on the setup paths that release 1.2's sign-off run reports with under 1 ns of slack, whose paths
# can't take a patch load. a list from the slack of every net's driver, at 1.5 ns, kept 6,869 nets out and took
# the patch to 197 gates (eco1-f), so only the reported paths are kept out
$(ECO1_MAP)/patch.json: $(ECO1)/1_synth.v $(FLOW_BUILD_DIR)/6_final.odb $(HANDOFF_REPORT) \
    $(call stamp,scripts/eco1_map.py scripts/eco1_slow_nets.py)
	mkdir -p $(ECO1_MAP)
	python3 scripts/eco1_map.py upper $(FLOW_BUILD_DIR)/6_final.odb --out $(ECO1_MAP)/upper.txt
	python3 scripts/eco1_slow_nets.py $(HANDOFF_RUN) $(FLOW_BUILD_DIR)/6_final.v $(ECO1_MAP)/slow.txt
	cat $(ECO1_MAP)/upper.txt $(ECO1_MAP)/slow.txt > $(ECO1_MAP)/avoid.txt
	python3 scripts/eco1_map.py map --base $(FLOW_BUILD_DIR)/6_final.odb --patched $(ECO1)/1_synth.v \
	    --synthesis $(FLOW_BUILD_DIR)/1_synth.v --avoid $(ECO1_MAP)/avoid.txt > $(ECO1_MAP)/map.log 2>&1 \
	    || (tail -40 $(ECO1_MAP)/map.log; exit 1)
	python3 scripts/eco1_map.py check --patch $@ --work $(ECO1_MAP)/check > $(ECO1_MAP)/check.log 2>&1 \
	    || (tail -40 $(ECO1_MAP)/check.log; exit 1)

# the check must refuse the patch with its first gate inverted
eco1-map-bad: $(ECO1_MAP)/patch.json
	! python3 scripts/eco1_map.py check --patch $< --work $(ECO1_MAP)/check_bad \
	    --invert $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["cells"][0]["name"])' $<) \
	    > $(ECO1_MAP)/check_bad.log 2>&1

# the spares taken and rewired on release 1.2's final database, before the metal-only route
eco1-patch: $(ECO1)/patched.odb

$(ECO1)/patched.odb: $(ECO1_MAP)/patch.json $(FLOW_BUILD_DIR)/6_final.odb $(call stamp,flow/common.tcl flow/eco1_patch.tcl)
	ECO_PATCH=$(ECO1_MAP)/patch.json $(OPENROAD_STAGE) flow/eco1_patch.tcl > $(ECO1)/patch.log 2>&1 || (tail -40 $(ECO1)/patch.log; exit 1)

# metal-only route of the touched nets in a session of their own, every other net held, then joined back; a
# touched net wired on Via3 or above keeps its wire and gets a branch to its new pins, or is refused if it lost pins.
# the patch is taken again without the spares at an attempt's faults, up to three attempts
.PHONY: eco1-route

eco1-route: $(ECO1)/routed.odb

$(ECO1)/routed.odb: $(ECO1_MAP)/patch.json $(FLOW_BUILD_DIR)/6_final.odb \
    $(call stamp,flow/common.tcl flow/eco1_patch.tcl flow/eco1_route.tcl scripts/eco1_patch_route.sh)
	scripts/eco1_patch_route.sh $(ECO1_MAP)/patch.json $(FLOW_BUILD_DIR)/6_final.odb

# the eco's final database, netlist and DEF: release 1.2's finish stage, run on the routed eco in its own folder
.PHONY: eco1-final eco1-gds eco1-views eco1-upper eco1-upper-bad eco1-signoff eco1-checks

ECO1_RESULTS = $(ECO1)/results/ihp-sg13g2/ingleton_rar/base
ECO1_STAGE = FLOW_BUILD=$(ECO1) openroad -no_init -threads 4 -exit

eco1-final: $(ECO1)/6_final.odb

$(ECO1)/eco.odb: $(ECO1)/routed.odb
	cp $< $@

$(ECO1)/6_final.odb $(ECO1)/6_final.v $(ECO1_RESULTS)/6_final.def &: $(ECO1)/eco.odb $(call stamp,flow/finish.tcl)
	mkdir -p $(ECO1)/logs $(ECO1)/reports
	$(ECO1_STAGE) flow/finish.tcl > $(ECO1)/logs/finish.log 2>&1 || (tail -40 $(ECO1)/logs/finish.log; exit 1)

# the stream of release 1.2, then pins, seal ring, front-end fill and metal fill, on the eco's DEF
eco1-gds: $(ECO1)/6_final.gds

$(ECO1)/6_final.gds: $(ECO1_RESULTS)/6_final.def $(call stamp,scripts/gds_pins.py scripts/gds_fill.py scripts/gds_metal_fill.py scripts/gds_finish.sh)
	mkdir -p $(ECO1)/logs/ihp-sg13g2/ingleton_rar/base
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO1)) NUM_CORES=4 do-gds \
	    > $(ECO1)/logs/stream.log 2>&1 || (tail -40 $(ECO1)/logs/stream.log; exit 1)
	scripts/gds_finish.sh $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final.def $@ > $(ECO1)/logs/gds.log 2>&1 \
	    || (tail -40 $(ECO1)/logs/gds.log; exit 1)

# the metal fill is made again on every layer of the eco's stream; Via3 and every layer above it, fill included,
# must then equal release 1.2's shape for shape, so that only the Metal1 to Metal3, Via1 and Via2 masks change
ECO1_UPPER = klayout -b -r scripts/gds_layers_equal.py -rd layers=Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2

eco1-upper: $(ECO1)/6_final.gds $(FLOW_BUILD_DIR)/6_final.gds $(call stamp,scripts/gds_layers_equal.py)
	$(ECO1_UPPER) -rd before=$(FLOW_BUILD_DIR)/6_final.gds -rd after=$(ECO1)/6_final.gds

# the comparison must refuse release 1.2's stream against the eco's on Metal2, where the patch routed
eco1-upper-bad: $(ECO1)/6_final.gds $(FLOW_BUILD_DIR)/6_final.gds
	! klayout -b -r scripts/gds_layers_equal.py -rd layers=Metal2 -rd before=$(FLOW_BUILD_DIR)/6_final.gds \
	    -rd after=$(ECO1)/6_final.gds > build/eco1_upper_bad.txt 2>&1
	grep -q '^MISS Metal2' build/eco1_upper_bad.txt

# hand-off views of the eco beside release 1.2's, by release 1.2's scripts
ECO1_VIEWS = $(ECO1)/views
ECO1_VIEW = $(ECO1_STAGE) flow/views.tcl

eco1-views: $(ECO1)/6_final.gds $(ECO1)/6_final.v $(ECO1_VIEWS)/ingleton_rar.lef \
    $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/ingleton_rar_$(corner).lib $(ECO1_VIEWS)/ingleton_rar_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(ECO1_VIEWS)/ingleton_rar_$(mode).sdc) $(ECO1_VIEWS)/pinout.rst

$(ECO1_VIEWS)/ingleton_rar.lef: $(ECO1)/6_final.odb $(call stamp,flow/views.tcl)
	VIEW=lef $(ECO1_VIEW) > $(ECO1)/logs/view_lef.log 2>&1 || (tail -40 $(ECO1)/logs/view_lef.log; exit 1)

$(ECO1_VIEWS)/ingleton_rar_%.lib: $(ECO1)/6_final.odb $(call stamp,flow/views.tcl constraints/ingleton_rar.sdc)
	VIEW=lib VIEW_CORNER=$* $(ECO1_VIEW) > $(ECO1)/logs/view_lib_$*.log 2>&1 || (tail -40 $(ECO1)/logs/view_lib_$*.log; exit 1)

$(ECO1_VIEWS)/ingleton_rar_%.spef: $(ECO1)/6_final.odb $(call stamp,flow/views.tcl)
	VIEW=spef VIEW_CORNER=$* $(ECO1_VIEW) > $(ECO1)/logs/view_spef_$*.log 2>&1 || (tail -40 $(ECO1)/logs/view_spef_$*.log; exit 1)

$(ECO1_VIEWS)/ingleton_rar_%.sdc: $(ECO1)/6_final.odb $(call stamp,flow/views.tcl constraints/ingleton_rar.sdc)
	VIEW=sdc VIEW_MODE=$* $(ECO1_VIEW) > $(ECO1)/logs/view_sdc_$*.log 2>&1 || (tail -40 $(ECO1)/logs/view_sdc_$*.log; exit 1)

$(ECO1_VIEWS)/pinout.rst: $(ECO1)/6_final.odb $(call stamp,scripts/pinout.tcl flow/common.tcl)
	mkdir -p $(@D)
	$(ECO1_STAGE) scripts/pinout.tcl > $(ECO1)/logs/pinout.log 2>&1 || (tail -40 $(ECO1)/logs/pinout.log; exit 1)

# the eco's sign-off run, under its own configuration with the [frozen] table
ECO1_SIGNOFF_RUN = $(ECO1)/signoff/full

eco1-signoff: eco1-views
	signoff run signoff/ingleton_rar_eco1.toml -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF_RUN) $(SIGNOFF_FLAGS)

# release 1.2's own checks on the eco: scan shift through both chains with the spare flops now in use, the reset
# check on the patched RTL and on the eco's netlist, the clock tree on the eco's database and supply
# electromigration on the currents of the eco's sign-off run
.PHONY: eco1-scan-shift eco1-xcheck eco1-xcheck-final eco1-check-clock eco1-supply-em

ECO1_CHECKS = eco1-upper eco1-scan-shift eco1-xcheck eco1-xcheck-final eco1-check-clock eco1-supply-em eco1-reports

eco1-checks:
	status=0; for check in $(ECO1_CHECKS); do $(MAKE) $$check || status=1; done; exit $$status

eco1-scan-shift: $(ECO1)/6_final.odb
	SCAN_OUT=$(ECO1)/scan_shift scripts/scan_shift.sh $(ECO1)/6_final.odb

eco1-xcheck: $(ECO1)/source.done
	XCHECK_OUT=$(ECO1)/xcheck scripts/reset_xcheck.sh $(ECO1)/src/rtl/*.v

eco1-xcheck-final: $(ECO1)/6_final.odb
	XCHECK_OUT=$(ECO1)/xcheck_final scripts/reset_xcheck.sh $(ECO1)/6_final.odb

eco1-check-clock: $(ECO1)/6_final.odb
	CLOCK_DB=$(ECO1)/6_final.odb $(OPENROAD) scripts/check_clock.tcl

eco1-supply-em:
	$(SUPPLY_EM) $(ECO1_SIGNOFF_RUN)/ir $(ECO1_SIGNOFF_RUN)/layout/final.odb

# the eco's hand-off reports from its own sign-off run, by release 1.2's scripts
ECO1_SIGNOFF_REPORT = $(ECO1_SIGNOFF_RUN)/report.json
.PHONY: eco1-reports

eco1-reports: $(ECO1_VIEWS)/ingleton_rar_ir.rpt $(ECO1_VIEWS)/ingleton_rar_em.rpt $(ECO1_VIEWS)/ingleton_rar_bist.log

# the run itself when the eco's views are newer than its report; make signoff always repeats it
$(ECO1_SIGNOFF_REPORT): $(ECO1)/6_final.gds $(ECO1)/6_final.odb
	-signoff run signoff/ingleton_rar_eco1.toml -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF_RUN) $(SIGNOFF_FLAGS)
	test -e $@

$(ECO1_VIEWS)/ingleton_rar_ir.rpt: $(ECO1_SIGNOFF_REPORT) $(call stamp,scripts/ir_report.py)
	python3 scripts/ir_report.py $(ECO1_SIGNOFF_RUN) $@

$(ECO1_VIEWS)/ingleton_rar_em.rpt: $(ECO1_SIGNOFF_REPORT) $(call stamp,scripts/supply_em.py)
	$(SUPPLY_EM) --table $@.draft $(ECO1_SIGNOFF_RUN)/ir $(ECO1_SIGNOFF_RUN)/layout/final.odb
	mv $@.draft $@

$(ECO1_VIEWS)/ingleton_rar_bist.log: $(ECO1_SIGNOFF_REPORT) $(call stamp,scripts/bist_log.py)
	python3 scripts/bist_log.py $(ECO1_SIGNOFF_RUN)/gatesim/final $@ $(ECO1_VIEWS)/ingleton_rar_bist.txt
