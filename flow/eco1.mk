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
