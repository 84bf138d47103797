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

# reports taken from the whole sign-off run, which they never repeat
HANDOFF_RUN = build/signoff/full
HANDOFF_REPORT = $(HANDOFF_RUN)/report.json

# the run itself, when the views are newer than its report; make signoff always repeats it
$(HANDOFF_REPORT): $(FLOW_BUILD_DIR)/6_final.gds $(FLOW_BUILD_DIR)/6_final.odb
	-signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(HANDOFF_RUN) $(SIGNOFF_FLAGS)
	test -e $@

.PHONY: handoff-reports ir-report ir-report-bad em-report bist-log bist-log-bad

handoff-reports: ir-report em-report bist-log

ir-report: $(VIEWS)/ingleton_rar_ir.rpt

$(VIEWS)/ingleton_rar_ir.rpt: $(HANDOFF_REPORT) $(call stamp,scripts/ir_report.py)
	python3 scripts/ir_report.py $(HANDOFF_RUN) $@

# the report must refuse a run whose report.json lacks the drop in mV
ir-report-bad: $(HANDOFF_REPORT)
	rm -rf build/ir_report_bad && mkdir -p build/ir_report_bad
	ln -s $(abspath $(HANDOFF_RUN))/ir build/ir_report_bad/ir
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["ir_drop_mv"]; \
	    json.dump(report, open(sys.argv[2], "w"))' $(HANDOFF_REPORT) build/ir_report_bad/report.json
	! python3 scripts/ir_report.py build/ir_report_bad build/ir_report_bad/ir.rpt > build/ir_report_bad.txt 2>&1
	grep 'lacks ir_drop_mv' build/ir_report_bad.txt
	test ! -e build/ir_report_bad/ir.rpt

# a failing check leaves its table as a draft, so that a stale report is never taken for a new one
em-report: $(VIEWS)/ingleton_rar_em.rpt

$(VIEWS)/ingleton_rar_em.rpt: $(HANDOFF_REPORT) $(call stamp,scripts/supply_em.py)
	$(SUPPLY_EM) --table $@.draft $(HANDOFF_RUN)/ir $(HANDOFF_RUN)/layout/final.odb
	mv $@.draft $@

bist-log: $(VIEWS)/ingleton_rar_bist.log

$(VIEWS)/ingleton_rar_bist.log: $(HANDOFF_REPORT) $(call stamp,scripts/bist_log.py)
	python3 scripts/bist_log.py $(HANDOFF_RUN)/gatesim/final $@ $(VIEWS)/ingleton_rar_bist.txt

# the summary must refuse a bist log without BENCH PASS
bist-log-bad: $(HANDOFF_REPORT)
	rm -rf build/bist_log_bad && mkdir -p build/bist_log_bad/gatesim
	for log in $(HANDOFF_RUN)/gatesim/final/run.test=bist*.seed1.log; do \
	    grep -v '^BENCH PASS' "$$log" > build/bist_log_bad/gatesim/$$(basename "$$log"); \
	done
	! python3 scripts/bist_log.py build/bist_log_bad/gatesim build/bist_log_bad/bist.log build/bist_log_bad/bist.txt \
	    > build/bist_log_bad.txt 2>&1
	grep 'lacks BENCH PASS' build/bist_log_bad.txt
	test ! -e build/bist_log_bad/bist.log
