# Continuous integration and sign-off targets

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_OUT := build/ci

.PHONY: ci ci-function ci-flow ci-early bench mutants model signoff

# Bench on the RTL, as the sign-off command runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff_mutants

# Protocol models, outside CI
model:
	model/run.sh

# Function: lock, design, bench, coverage and mutants
ci-function:
	@echo "ci: function checks"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# Flow at full size through detailed routing and the repair on extracted wires, with the floorplan
# and scan targets
ci-flow:
	@echo "ci: flow at full size"
	$(MAKE) eco
	$(MAKE) check-floorplan
	@echo "ci: router violations and slack after the repair"
	tclsh flow/check_route.tcl build/eco/eco.log signoff/pending eco

# Constraints and taps on the placed layout
ci-early: ci-flow
	@echo "ci: early sign-off on the placed layout"
	signoff run $(SIGNOFF_CONFIG) --early build/place/$(DESIGN).def --out $(CI_OUT)/early

ci: ci-function ci-early
	@echo "ci: equivalence of the synthesized netlist"
	$(MAKE) equiv
	@echo "ci: equivalence of the repaired netlist"
	$(MAKE) equiv-layout LAYOUT_NETLIST=build/eco/$(DESIGN).v
	@echo "ci: all steps passed"

# Whole sign-off, outside CI
signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(DESIGN)
