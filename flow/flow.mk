ORFS_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            WORK_HOME=$(CURDIR)/build/flow NUM_CORES=4
SYNTH_RESULTS = build/flow/results/ihp-sg13g2/ingleton_rar/base
RTL_SOURCES = $(wildcard rtl/*.v)
OPENROAD = openroad -no_init -threads 4 -exit
STAGE_LOG = build/flow/logs

.PHONY: synth floorplan place timing picture excerpt stitch cts ci-flow check-floorplan check-floorplan-bad check-utilization-bad check-scan-bad \
        check-clock check-clock-bad check-clock-lane-bad check-clock-final check-clock-final-bad check-clock-spef-bad spares spares-bad reset-xcheck reset-xcheck-final reset-xcheck-bad check-chains check-chains-bad scan-shift scan-shift-final scan-shift-bad

synth: $(SYNTH_RESULTS)/1_synth.odb

$(SYNTH_RESULTS)/1_synth.odb: $(call stamp,$(RTL_SOURCES) flow/config.mk constraints/ingleton_rar.sdc)
	TMPDIR=/tmp $(ORFS_MAKE) synth
	cp $(SYNTH_RESULTS)/1_2_yosys.v build/flow/1_synth.v

floorplan: build/flow/floorplan.odb

build/flow/floorplan.odb: $(SYNTH_RESULTS)/1_synth.odb $(call stamp,flow/common.tcl flow/floorplan.tcl flow/config.mk)
	mkdir -p $(STAGE_LOG)
	$(OPENROAD) flow/floorplan.tcl > $(STAGE_LOG)/floorplan.log 2>&1 || (tail -40 $(STAGE_LOG)/floorplan.log; exit 1)

# scan_replace crashes once the power grid is built, so it runs ahead of the macros
build/flow/scan.odb: build/flow/floorplan.odb $(call stamp,flow/common.tcl flow/scan.tcl)
	$(OPENROAD) flow/scan.tcl > $(STAGE_LOG)/scan.log 2>&1 || (tail -40 $(STAGE_LOG)/scan.log; exit 1)

build/flow/macros.odb: build/flow/scan.odb $(call stamp,flow/macros.tcl)
	mkdir -p $(STAGE_LOG)
	$(OPENROAD) flow/macros.tcl > $(STAGE_LOG)/macros.log 2>&1 || (tail -40 $(STAGE_LOG)/macros.log; exit 1)

build/flow/pdn.odb: build/flow/macros.odb $(call stamp,flow/pdn.tcl)
	$(OPENROAD) flow/pdn.tcl > $(STAGE_LOG)/pdn.log 2>&1 || (tail -40 $(STAGE_LOG)/pdn.log; exit 1)

build/flow/global_place.odb: build/flow/pdn.odb $(call stamp,flow/global_place.tcl constraints/ingleton_rar.sdc)
	$(OPENROAD) flow/global_place.tcl > $(STAGE_LOG)/global_place.log 2>&1 || (tail -40 $(STAGE_LOG)/global_place.log; exit 1)

# spare clusters go in after global placement, ahead of the reset trees, scan stitching and the clock tree
build/flow/spares.odb: build/flow/global_place.odb $(call stamp,flow/common.tcl flow/spares.tcl)
	$(OPENROAD) flow/spares.tcl > $(STAGE_LOG)/spares.log 2>&1 || (tail -40 $(STAGE_LOG)/spares.log; exit 1)

place: build/flow/place.odb

build/flow/place.odb: build/flow/spares.odb $(call stamp,flow/place.tcl constraints/ingleton_rar.sdc)
	$(OPENROAD) flow/place.tcl > $(STAGE_LOG)/place.log 2>&1 || (tail -40 $(STAGE_LOG)/place.log; exit 1)

stitch: build/flow/stitch.odb

build/flow/stitch.odb: build/flow/place.odb $(call stamp,flow/common.tcl flow/stitch.tcl constraints/ingleton_rar.sdc)
	$(OPENROAD) flow/stitch.tcl > $(STAGE_LOG)/stitch.log 2>&1 || (tail -40 $(STAGE_LOG)/stitch.log; exit 1)

cts: build/flow/cts.odb

build/flow/cts.odb: build/flow/stitch.odb $(call stamp,flow/common.tcl flow/cts.tcl constraints/ingleton_rar.sdc)
	$(OPENROAD) flow/cts.tcl > $(STAGE_LOG)/cts.log 2>&1 || (tail -40 $(STAGE_LOG)/cts.log; exit 1)

# placed timing, one session a mode at the slow corner
TIMING_MODES = func bist scan capture
TIMING_REPORTS = $(foreach mode,$(TIMING_MODES),build/flow/reports/timing_$(mode).rpt)

timing: $(TIMING_REPORTS)

build/flow/reports/timing_%.rpt: build/flow/place.odb $(call stamp,flow/report_timing.tcl constraints/ingleton_rar.sdc)
	SIGNOFF_MODE=$* $(OPENROAD) flow/report_timing.tcl > $(STAGE_LOG)/timing_$*.log 2>&1 || (tail -40 $(STAGE_LOG)/timing_$*.log; exit 1)

picture: runs/place.png runs/spares.png

excerpt: runs/place.rpt.txt

runs/place.rpt.txt: $(TIMING_REPORTS) $(call stamp,scripts/check_floorplan.tcl)
	{ $(OPENROAD) scripts/check_floorplan.tcl | grep 'utilization\|scan_replaced\|floorplan check'; \
	  grep -h 'Design area\|corner:' $(STAGE_LOG)/place.log; \
	  for mode in $(TIMING_MODES); do echo; cat build/flow/reports/timing_$$mode.rpt; done; } > $@

runs/place.png: build/flow/place.odb $(call stamp,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(STAGE_LOG)/picture.log 2>&1 || (tail -40 $(STAGE_LOG)/picture.log; exit 1)

# the placed cells with the spare clusters highlighted
runs/spares.png: build/flow/place.odb $(call stamp,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_SPARES=1 PICTURE=$@ $(OPENROAD) flow/picture.tcl > $(STAGE_LOG)/picture_spares.log 2>&1 \
	    || (tail -40 $(STAGE_LOG)/picture_spares.log; exit 1)

# sdc, unconstrained endpoints and unmatched names are judged by the early sign-off run
ci-flow: build/flow/place.odb
	signoff run signoff/ingleton_rar.toml --early build/flow/place.odb --out build/signoff/early
	$(OPENROAD) scripts/check_floorplan.tcl
	SPARES_DB=build/flow/place.odb $(OPENROAD) scripts/check_spares.tcl

check-floorplan: build/flow/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# the check must refuse a rotated macro that crowds its neighbour
check-floorplan-bad: build/flow/place.odb
	! FLOORPLAN_CASE=tests/cases/floorplan_rotated_macro.tcl $(OPENROAD) scripts/check_floorplan.tcl

# and a starting utilization more than a row off its target
check-utilization-bad: build/flow/place.odb build/flow/scan.odb
	! FLOORPLAN_CASE=tests/cases/floorplan_low_target.tcl $(OPENROAD) scripts/check_floorplan.tcl > build/utilization_bad.txt 2>&1
	grep -q '^MISS utilization' build/utilization_bad.txt

# and a flop that scan replacement missed
check-scan-bad: build/flow/place.odb
	! FLOORPLAN_CASE=tests/cases/floorplan_plain_flop.tcl $(OPENROAD) scripts/check_floorplan.tcl

# four-state reset check on the RTL, and the same check refusing an output register that is never loaded
reset-xcheck:
	scripts/reset_xcheck.sh

reset-xcheck-final: build/flow/6_final.odb
	XCHECK_OUT=build/xcheck_final scripts/reset_xcheck.sh build/flow/6_final.odb

reset-xcheck-bad:
	rm -rf build/xcheck_bad && mkdir -p build/xcheck_bad
	for file in rtl/*.v; do sed -f tests/cases/xcheck_stuck_scan_out.sed $$file > build/xcheck_bad/$$(basename $$file); done
	! scripts/reset_xcheck.sh build/xcheck_bad/*.v

# insertion delay, skew and the trunk rule on the built tree
check-clock: build/flow/cts.odb
	$(OPENROAD) scripts/check_clock.tcl

# the same on the final database, timed on the slow-corner extraction of the hand-off views
CLOCK_FINAL = CLOCK_DB=build/flow/6_final.odb CLOCK_SPEF=build/flow/views/ingleton_rar_slow.spef

check-clock-final: build/flow/6_final.odb build/flow/views/ingleton_rar_slow.spef
	$(CLOCK_FINAL) $(OPENROAD) scripts/check_clock.tcl

# the final check must refuse a leaf clock net under 2 pF
check-clock-final-bad: build/flow/6_final.odb build/flow/views/ingleton_rar_slow.spef
	! $(CLOCK_FINAL) CLOCK_CASE=tests/cases/clock_leaf_load.tcl $(OPENROAD) scripts/check_clock.tcl > build/clock_final_bad.txt 2>&1
	grep '^MISS insertion_delay\|^MISS skew' build/clock_final_bad.txt

# and an extraction that lost one core_clk leaf net
check-clock-spef-bad: build/flow/6_final.odb build/flow/views/ingleton_rar_slow.spef
	awk 'NR == FNR { if (lost == "" && $$2 ~ /^clknet_.*clock_tap/) lost = $$1; next } \
	    $$1 == "*D_NET" && $$2 == lost { skip = 1 } !skip { print } $$1 == "*END" { skip = 0 }' \
	    build/flow/views/ingleton_rar_slow.spef build/flow/views/ingleton_rar_slow.spef > build/clock_spef_bad.spef
	! CLOCK_DB=build/flow/6_final.odb CLOCK_SPEF=build/clock_spef_bad.spef $(OPENROAD) scripts/check_clock.tcl \
	    > build/clock_spef_bad.txt 2>&1
	grep '^MISS parasitics .* [1-9][0-9]* on wired nets' build/clock_spef_bad.txt

# spare clusters: contents, ties, clocks, reach and area, with the inventory of the final database
SPARES_DB ?= build/flow/6_final.odb

spares: $(SPARES_DB)
	SPARES_DB=$(SPARES_DB) $(OPENROAD) scripts/check_spares.tcl

# the check must refuse a layout that lost its furthest cluster and one cluster's xor
spares-bad: build/flow/place.odb
	! SPARES_DB=build/flow/place.odb SPARES_CASE=tests/cases/spares_lost_cluster.tcl $(OPENROAD) scripts/check_spares.tcl > build/spares_bad.txt 2>&1
	grep '^MISS reach' build/spares_bad.txt
	grep '^MISS complete .*no xor2' build/spares_bad.txt

# the check must refuse a trunk segment without the wide rule
check-clock-bad: build/flow/cts.odb
	! CLOCK_CASE=tests/cases/clock_trunk_bare.tcl $(OPENROAD) scripts/check_clock.tcl

# and a lane gate's gated clock without it, a net that only the trace from the gate finds
check-clock-lane-bad: build/flow/cts.odb
	! CLOCK_CASE=tests/cases/clock_lane_bare.tcl $(OPENROAD) scripts/check_clock.tcl > build/clock_lane_bad.txt 2>&1
	grep '^MISS trunk_rule .*u_lane' build/clock_lane_bad.txt

# two balanced chains that hold every scan flop, on the stitched database
check-chains: build/flow/stitch.odb
	FLOORPLAN_DB=build/flow/stitch.odb $(OPENROAD) scripts/check_floorplan.tcl

# the check must refuse a chain whose first two flops swapped their scan inputs
check-chains-bad: build/flow/stitch.odb
	! FLOORPLAN_DB=build/flow/stitch.odb FLOORPLAN_CASE=tests/cases/scan_broken_chain.tcl $(OPENROAD) scripts/check_floorplan.tcl

# a pattern through both chains of the stitched netlist, and the same shift refusing the swapped chain
scan-shift: build/flow/stitch.odb
	scripts/scan_shift.sh build/flow/stitch.odb

# the same shift on the netlist of the final database
scan-shift-final: build/flow/6_final.odb
	SCAN_OUT=build/scan_shift_final scripts/scan_shift.sh build/flow/6_final.odb

scan-shift-bad: build/flow/stitch.odb
	! SCAN_CASE=tests/cases/scan_broken_chain.tcl SCAN_OUT=build/scan_shift_bad scripts/scan_shift.sh build/flow/stitch.odb

# supply electromigration at 1.25 times the peak load, on the currents of the sign-off IR run
SUPPLY_EM = openroad -python -no_splash -exit scripts/supply_em.py
SUPPLY_EM_IR ?= build/signoff/full/ir
SUPPLY_EM_DB ?= build/signoff/full/layout/final.odb

.PHONY: supply-em supply-em-bad

supply-em:
	$(SUPPLY_EM) $(SUPPLY_EM_IR) $(SUPPLY_EM_DB)

# the check must refuse a via whose current was raised a hundredfold, taken from the run's own grid
supply-em-bad:
	rm -rf build/em_overload
	python3 tests/cases/em_overload.py $(SUPPLY_EM_IR) build/em_overload
	! $(SUPPLY_EM) build/em_overload $(SUPPLY_EM_DB) > build/supply_em_bad.txt 2>&1
	grep '^MISS VDD Via1' build/supply_em_bad.txt
