# Revision B in a patched copy

REVB_DIR := build/revb
REVB_SOURCE := $(REVB_DIR)/src
REVB_PATCH := eco/revision_b.patch
REVB_CASES := frequency frequency_limit signal_loss_b phase_step_b trust_b startup_b noise_pass_b
REVB_EXTRA_RUNS := frequency_cases
REVB_RUNS = $(BENCH_RUNS) $(REVB_CASES) $(REVB_EXTRA_RUNS)

# The copy's Makefile includes this file, so eco/ is copied as well. The
# copy builds into build/revb/build, which outlives a new copy, and its stages
# run again only where their inputs' content changed. Its runs/ starts empty
# and takes revision B's sign-off figures.
REVB_COPIED := rtl model tests tb tools constraints flow scripts signoff doc eco Makefile design.json

.PHONY: revb-source revb-cases revb-bench FORCE

# Digest of the copied files and the patch, rewritten only when their
# content changes, so that the copy is made again only then
$(REVB_DIR)/source.sum: FORCE
	@mkdir -p $(@D)
	@find $(REVB_COPIED) $(REVB_PATCH) -type f -not -name '*.pyc' -print0 | LC_ALL=C sort -zu | xargs -0 sha256sum \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revb-source: inputs changed"; fi

# Copy the tree and apply the patch without fuzz
revb-source: $(REVB_SOURCE)/.patched
$(REVB_SOURCE)/.patched: $(REVB_DIR)/source.sum
	rm -rf $(REVB_SOURCE)
	mkdir -p $(REVB_SOURCE) $(REVB_DIR)/build
	cp -a $(REVB_COPIED) $(REVB_SOURCE)/
	ln -s ../build $(REVB_SOURCE)/build
	mkdir -p $(REVB_SOURCE)/runs
	patch -d $(REVB_SOURCE) -p1 --no-backup-if-mismatch --forward --batch --fuzz=0 -i $(CURDIR)/$(REVB_PATCH) \
	  > $(REVB_DIR)/patch.log 2>&1; status=$$?; cat $(REVB_DIR)/patch.log; \
	  test $$status = 0 || { echo "revb-source: $(REVB_PATCH) does not apply cleanly"; exit 1; }
	touch $@

# Regenerate every case with the patched generator. Revision A's cases have a
# frequency gain of 0 and must come out unchanged, and revision B's must equal
# the ones in the patch. The reference model then checks them all.
revb-cases: $(REVB_SOURCE)/.patched
	rm -rf $(REVB_DIR)/cases
	cp -a $(REVB_SOURCE)/tests/cases $(REVB_DIR)/cases
	cd $(REVB_SOURCE) && python3 tests/gen_cases.py
	diff -r $(REVB_DIR)/cases $(REVB_SOURCE)/tests/cases \
	  || { echo "revb-cases: the patched generator changes the cases above"; exit 1; }
	cd $(REVB_SOURCE) && python3 tests/check_model.py
	cd $(REVB_SOURCE) && python3 tests/check_model.py $(addprefix tests/cases/,$(REVB_CASES))

# Every run of the bench on the patched RTL, revision B's own runs included
revb-bench: $(REVB_SOURCE)/.patched
	@status=0; $(MAKE) -k -C $(REVB_SOURCE) bench-vl BENCH_RUNS="$(REVB_RUNS)" \
	  $(foreach run,$(REVB_CASES) $(REVB_EXTRA_RUNS),BENCH_ARGS_$(run)=+test=$(run)) || status=$$?; \
	  grep -H '^FIGURE' $(REVB_SOURCE)/build/sim/vl/*.log; \
	  test $$status = 0 || { echo "revb-bench: a run failed"; exit 1; }
