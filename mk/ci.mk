# Continuous integration and sign-off targets

SIGNOFF_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-function ci-bench-grade ci-layout ci-flow ci-early bench mutants model signoff

# Bench on the RTL, as the sign-off command runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff_mutants

# Protocol models, outside CI
model:
	model/run.sh

# Function: lock, design, bench, coverage and mutants, then the bench with assertions
ci-function:
	@echo "ci: function checks"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function
	@echo "ci: testbench with the RTL's assertions"
	$(MAKE) bench-assert
	@echo "ci: property check of mutant 10, and the same on a bad input"
	$(MAKE) --no-print-directory mutant-10-proof
	$(MAKE) --no-print-directory mutant-10-proof-bad-input
	@echo "ci: property checks of mutants 105 and 108, and the same on bad inputs"
	$(MAKE) --no-print-directory mutant-105-proof
	$(MAKE) --no-print-directory mutant-105-proof-bad-input
	$(MAKE) --no-print-directory mutant-108-proof
	$(MAKE) --no-print-directory mutant-108-proof-bad-input

# Flow at full size through detailed routing and the repair on extracted wires, with the floorplan,
# scan and spare targets
ci-flow:
	@echo "ci: flow at full size"
	$(MAKE) eco
	$(MAKE) check-floorplan
	@echo "ci: spare cells on the repaired layout"
	$(MAKE) spare-report SPARE_STAGE=eco
	@echo "ci: router violations and slack after the repair"
	tclsh flow/check_route.tcl $(BUILD)/eco/eco.log signoff/pending eco

# Constraints and taps on the placed layout
ci-early: ci-flow
	@echo "ci: early sign-off on the placed layout"
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def --out $(CI_OUT)/early

# Bench of the 1.4 GHz grade: lock, design and the same testbench at +period_ns=0.714, and mutant 99,
# which only the RTL's assertions catch at that period
ci-bench-grade:
	@echo "ci: bench of the 1.4 GHz grade"
	signoff run signoff/$(DESIGN)_1400.toml --only lock,design,bench --out build/grade1400/ci/bench
	@echo "ci: mutant 99 against the RTL's assertions at 714 ps"
	$(MAKE) --no-print-directory GRADE=1400 mutant-99-assert

# Layout of one grade through the repair stage, with the early sign-off and both equivalences
ci-layout: ci-early
	@echo "ci: equivalence of the synthesized netlist"
	$(MAKE) equiv
	@echo "ci: equivalence of the repaired netlist"
	$(MAKE) equiv-layout LAYOUT_NETLIST=$(BUILD)/eco/$(DESIGN).v

# The function checks and the bench at 833 ps in the 1.2 GHz grade's configuration, the bench at
# 714 ps, and the flow of the 1.4 GHz grade. The 1.2 GHz grade's layout is built by make signoff only.
ci: ci-function ci-bench-grade
	$(MAKE) --no-print-directory GRADE=1400 ci-layout
	@echo "ci: all steps passed"

# Whole sign-off from an empty build, outside CI
# Every stage is built to GDS, the sign-off command judges the layout, and then each project check
# runs on the same layout. Each result is printed as it comes, and any failure fails the target once
# all have run. The sign-off command exits 0 on an open or partial verdict, so its last line is read.
SIGNOFF_OUT ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff_checks
SIGNOFF_CHECKS := bench-assert scan-sim xcheck clock-check check-floorplan spare-report ir-report mbist-netlist-sim equiv-layout views

# One sign-off run: $(1) is the configuration, $(2) its name, $(3) the output folder and $(4) the log
define signoff_run
	signoff run $(1) $(SIGNOFF_FLAGS) --out $(3) 2>&1 | tee $(4); \
	verdict=$$(grep -a "^SIGNOFF " $(4) | tail -1); \
	if [ "$${verdict%%:*}" = "SIGNOFF PASS $(2)" ]; then echo "signoff: sign-off run of $(2): pass ($$verdict)"; \
	else echo "signoff: sign-off run of $(2): FAIL ($${verdict:-no verdict})"; status=1; fi
endef

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: layout to GDS"
	@$(MAKE) --no-print-directory final
	@echo "signoff: sign-off run $(SIGNOFF_FLAGS)"
	@status=0; \
	$(call signoff_run,$(SIGNOFF_CONFIG),$(SIGNOFF_NAME),$(SIGNOFF_OUT),$(SIGNOFF_LOGS)/signoff_run.log); \
	for check in $(SIGNOFF_CHECKS); do \
		echo "signoff: $$check"; \
		if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
			echo "signoff: $$check: pass ($$(tail -1 $(SIGNOFF_LOGS)/$$check.log))"; \
		else \
			echo "signoff: $$check: FAIL, see $(SIGNOFF_LOGS)/$$check.log"; tail -5 $(SIGNOFF_LOGS)/$$check.log; status=1; \
		fi; \
	done; \
	if [ $$status = 0 ]; then echo "signoff: every check passed"; else echo "signoff: FAIL"; fi; \
	exit $$status
