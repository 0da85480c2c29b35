# Tools of the netlist checks

CHECK_THREADS ?= 4
EQUIV_BUDGET_S ?= 600

export CHECK_THREADS EQUIV_BUDGET_S

# Equivalence with the RTL: $(1) synthesis or layout, $(2) the netlist, $(3) the work folder
define run_equivalence
	DESIGN_TOP=$(DESIGN) WALKERS=$(WALKERS) MACROS="$(MACROS)" RTL_FILES="$(EQUIV_RTL)" \
	STAGES_DIR=$(SYNTH_STAGES) bash tools/equiv.sh $(1) $(2) $(3)
endef

# Report on a layout, on the checks' thread count: $(1) is the script, $(2) the output folder, $(3)
# the log's name
define run_layout_report
	DESIGN_TOP=$(DESIGN) STAGE_DIR=$(2) \
	laypnr -threads $(CHECK_THREADS) -no_splash -exit -log $(2)/$(3).log $(1) > /dev/null 2>&1 || { tail -30 $(2)/$(3).log; exit 1; }
endef

# Four-state simulation that prints as it runs
# $(1) is the file list, $(2) the bench, $(3) the log and $(4) more arguments. The simulator exits 1
# on an error or a failed assertion.
define run_simulation
	{ poppy sim -nospecify --threads 1 -f $(1) $(4) --top $(2) --seed 1 2>&1; echo $$? > $(3).status; } | tee $(3); \
	status=$$(cat $(3).status); \
	if [ "$$status" != 0 ]; then echo "$(2): failed with exit $$status, see $(3)"; fi; \
	exit $$status
endef
