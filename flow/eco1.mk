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

# nets wired on Via3 or above are kept out of the cuts, since a metal-only change can't route them again
$(ECO1_MAP)/patch.json: $(ECO1)/1_synth.v $(FLOW_BUILD_DIR)/6_final.odb $(call stamp,scripts/eco1_map.py)
	mkdir -p $(ECO1_MAP)
	python3 scripts/eco1_map.py upper $(FLOW_BUILD_DIR)/6_final.odb --out $(ECO1_MAP)/upper.txt
	python3 scripts/eco1_map.py map --base $(FLOW_BUILD_DIR)/6_final.odb --patched $(ECO1)/1_synth.v \
	    --synthesis $(FLOW_BUILD_DIR)/1_synth.v --avoid $(ECO1_MAP)/upper.txt > $(ECO1_MAP)/map.log 2>&1 \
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

# metal-only route of the touched nets in a session of their own, every other net held, then joined back;
# the stage refuses a touched net that is wired on Via3 or above
.PHONY: eco1-route

eco1-route: $(ECO1)/routed.odb

$(ECO1)/routed.odb: $(ECO1)/patched.odb $(call stamp,flow/common.tcl flow/eco1_route.tcl)
	ECO_ROUTE_IN=$(ECO1)/patched.odb ECO_ROUTE_OUT=$@ ECO_ROUTE_NETS=$(ECO1)/touched_nets.txt \
	    $(OPENROAD_STAGE) flow/eco1_route.tcl > $(ECO1)/route.log 2>&1 || (tail -40 $(ECO1)/route.log; exit 1)
