SIGNOFF_CONFIG := signoff/ingleton_rar.toml

.PHONY: ci bench signoff-function signoff model-vectors

ci: signoff-function ci-flow

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# every result from the committed files, the full sign-off run and the project's own checks;
# each runs even when an earlier one fails, and the target fails if any did
# SIGNOFF_FLAGS=--release makes it the release run
SIGNOFF_JOBS = 8

signoff: views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	for check in check-floorplan check-chains check-clock check-clock-final spares scan-shift-final reset-xcheck reset-xcheck-final supply-em \
	    handoff-reports; do \
	    $(MAKE) $$check || status=1; \
	done; \
	exit $$status

model-vectors:
	python3 model/rar_model.py --out tests/cases

# content stamps
# stages depend on the stamps of their sources, which change only with the content, so a fresh checkout
# of the same files reuses the stages in build/. a stamp made for the first time is dated 1970 for that reason.
STAMPS := build/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha1,$(1))

.PHONY: FORCE
$(STAMPS)/%.sha1: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< > $@.new
	@if [ ! -e $@ ]; then mv $@.new $@; touch -d @0 $@; elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

-include flow/flow.mk
-include flow/route.mk
-include flow/handoff.mk
-include flow/holds.mk
