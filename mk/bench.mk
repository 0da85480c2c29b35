# Testbench of the release
# tb/ holds the locked testbench of release 1.2, which make never edits. The release's testbench is a
# copy of it in build/bench/ with the patches below applied in this order: the cases and register of
# metal revision 1 (release 1.3), then the cases and ID of release 1.4. design.json and
# design_1400.json name the copy, so every target that runs the testbench builds it first.
BENCH_SOURCES := build/bench
BENCH_PATCHES := eco/metal_revision_1_bench.patch tb/release_1_4.patch
LOCKED_BENCH := $(sort $(wildcard tb/*.sv))

.PHONY: bench-sources

bench-sources: $(BENCH_SOURCES)/design.sum

$(BENCH_SOURCES)/inputs.sum: FORCE
	$(call stamp,$(LOCKED_BENCH) $(BENCH_PATCHES),)

$(BENCH_SOURCES)/design.sum: $(BENCH_SOURCES)/inputs.sum
	@rm -rf $(BENCH_SOURCES)/tb
	@mkdir -p $(BENCH_SOURCES)
	@cp --parents $(LOCKED_BENCH) $(BENCH_SOURCES)/
	@for patch in $(BENCH_PATCHES); do \
		patch -p1 --batch --forward -d $(BENCH_SOURCES) < $$patch > $(BENCH_SOURCES)/patch.log 2>&1 || \
			{ cat $(BENCH_SOURCES)/patch.log; echo "bench-sources: FAIL, $$patch does not apply"; exit 1; }; \
		sed 's/^/    /' $(BENCH_SOURCES)/patch.log; \
	done
	@find $(BENCH_SOURCES)/tb -name '*.orig' -delete
	@echo "bench-sources: $(BENCH_PATCHES) on a copy of tb/ in $(BENCH_SOURCES)"
	@cp $< $@

# Every target that runs the testbench or hands it to the sign-off command
bench mutants bench-assert bench-bad-input mutant-99-assert mutant-99-assert-bad-input ci-function ci-bench-grade \
	signoff: bench-sources
