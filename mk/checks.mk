# Checks of the netlists

CHECKS := $(BUILD)/checks
SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SYNTH_STAGES := $(BUILD)/synth/stages
XCHECK_RTL ?= $(RTL)
EQUIV_RTL ?= $(RTL)
MACRO_MODELS := tb/models/ptw_macro_fault_pkg.sv $(sort $(filter-out %_pkg.sv,$(wildcard tb/models/*.sv)))

# The last layout netlist: the final one once it exists, else the placed one, rebuilt when stale
# A netlist named on the command line is taken as it is.
ifneq ($(origin LAYOUT_NETLIST),command line)
ifeq ($(wildcard $(BUILD)/final/$(DESIGN).v),)
LAYOUT_NETLIST := $(BUILD)/place/$(DESIGN).v
LAYOUT_PREREQUISITE := $(BUILD)/place/$(DESIGN).odb
else
LAYOUT_NETLIST := $(BUILD)/final/$(DESIGN).v
LAYOUT_PREREQUISITE := $(BUILD)/final/$(DESIGN).gds
endif
endif

include tools/checks.mk

.PHONY: equiv equiv-layout scan-sim scan-sim-bad-input xcheck mbist-netlist-sim slvt-check check-floorplan-bad-input views-bad-input views-sdc-bad-input ir-report-bad-input eco-bad-input
.PHONY: bench-assert bench-assert-run bench-assert-bad-input bench-bad-input mutant-99-assert mutant-99-assert-bad-input \
	mutant-10-proof mutant-10-proof-bad-input

# Window in which the gate in front of fault_irq can pulse, at SS and FF (doc/design_review.rst, DR-45)
# A report, not a check: the interface requires fault_irq to be sampled on hclk. Each corner is timed
# in a session of its own. The script fails where fault_irq's buffer is not driven by an AND2 or a NOR2.
.PHONY: pulse-report
pulse-report: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(BUILD)/pulse
	@status=0; for corner in slow fast; do \
		( LAYOUT_DB=$(BUILD)/final/$(DESIGN).odb PULSE_CORNER=$$corner \
		$(call run_layout_report,flow/pulse_report.tcl,$(BUILD)/pulse,pulse_report_$$corner) ) > /dev/null || status=1; \
		grep -h "^pulse_report\|^Error\|ERROR" $(BUILD)/pulse/pulse_report_$$corner.log || status=1; \
	done; exit $$status

# Equivalence of the synthesized netlist and of the last layout netlist with the RTL
equiv: $(SYNTH_NETLIST)
	@echo "equiv: $(SYNTH_NETLIST) against the RTL with $(WALKERS) walkers"
	@$(call run_equivalence,synthesis,$(SYNTH_NETLIST),$(CHECKS)/equiv)

equiv-layout: $(LAYOUT_PREREQUISITE)
	@echo "equiv-layout: $(LAYOUT_NETLIST) against the RTL with $(WALKERS) walkers"
	@$(call run_equivalence,layout,$(LAYOUT_NETLIST),$(CHECKS)/equiv_layout)

# Cell models of every threshold flavour, copied from the kit at run time
$(CHECKS)/cells/cells.f: tests/cell_models.tcl
	@tclsh tests/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $(@D)

# Scan shift through every chain of the last layout netlist, with every spare flop off the chains
# A metal-only change names the spare flops that it uses in SCAN_USED_SPARES, its list of changes.
SCAN_DIR ?= $(CHECKS)/scan
SCAN_USED_SPARES ?=
scan-sim: $(LAYOUT_PREREQUISITE) $(CHECKS)/cells/cells.f
	@mkdir -p $(SCAN_DIR)
	@echo "scan-sim: chains of $(LAYOUT_NETLIST)"
	@tclsh tests/scan_chains.tcl $(LAYOUT_NETLIST) $(SCAN_DIR)/chains.f $(SCAN_USED_SPARES)
	@{ cat $(CHECKS)/cells/cells.f; printf '%s\n' $(MACRO_MODELS) $(LAYOUT_NETLIST) tests/scan_shift_tb.sv; \
	   cat $(SCAN_DIR)/chains.f; } > $(SCAN_DIR)/files.f
	@$(call run_simulation,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/simulation.log,)

# Scan shift on a copy of the last layout netlist with one spare flop stitched into a chain and clocked
# like the flop before it, which it must fail on that spare alone
SCAN_BAD_INPUT := $(BUILD)/scan_bad_input
scan-sim-bad-input: $(LAYOUT_PREREQUISITE) $(CHECKS)/cells/cells.f
	@rm -rf $(SCAN_BAD_INPUT)
	@mkdir -p $(SCAN_BAD_INPUT)
	@echo "scan-sim-bad-input: $(LAYOUT_NETLIST) with a spare flop in a chain"
	@awk -f tests/cases/scan_spare_on_chain.awk $(LAYOUT_NETLIST) $(LAYOUT_NETLIST) > $(SCAN_BAD_INPUT)/$(DESIGN).v \
		2> $(SCAN_BAD_INPUT)/edit.log || { cat $(SCAN_BAD_INPUT)/edit.log; exit 1; }
	@sed 's/^/scan-sim-bad-input: /' $(SCAN_BAD_INPUT)/edit.log
	@if $(MAKE) --no-print-directory scan-sim LAYOUT_NETLIST=$(SCAN_BAD_INPUT)/$(DESIGN).v SCAN_DIR=$(SCAN_BAD_INPUT)/scan \
		> $(SCAN_BAD_INPUT)/scan_sim.log 2>&1; then \
		echo "scan-sim-bad-input: FAIL, scan-sim passed a spare flop in a chain"; exit 1; fi
	@grep -h "^scan chains: spare\|^scan chains: [0-9]* faults" $(SCAN_BAD_INPUT)/scan_sim.log
	@grep -q "^scan chains: spare flop spare_[^ ]* stands in chain" $(SCAN_BAD_INPUT)/scan_sim.log || \
		{ echo "scan-sim-bad-input: FAIL, scan-sim failed, but not on the spare flop in a chain"; exit 1; }
	@grep -q "^scan chains: spare flop spare_[^ ]* has its clock pin on" $(SCAN_BAD_INPUT)/scan_sim.log || \
		{ echo "scan-sim-bad-input: FAIL, scan-sim did not fail on the spare flop's clock pin"; exit 1; }
	@if grep -q "^scan chains: .*\(breaks after\|comes back to\|mixes the clocks\|ends at scan_out\|scan flops are in no chain\)" \
		$(SCAN_BAD_INPUT)/scan_sim.log; then echo "scan-sim-bad-input: FAIL, the copy also broke a chain"; exit 1; fi
	@echo "scan-sim-bad-input: passed, scan-sim failed on the spare flop in a chain and on its clock pin alone"

# Unknown control outputs after each reset, in the RTL and in the synthesized netlist
xcheck: $(SYNTH_NETLIST) $(CHECKS)/cells/cells.f
	@mkdir -p $(CHECKS)/xcheck
	@echo "xcheck: RTL"
	@{ cat $(CHECKS)/cells/cells.f; printf '%s\n' $(MACRO_MODELS) $(XCHECK_RTL) tests/xcheck_tb.sv; } > $(CHECKS)/xcheck/rtl.f
	@$(call run_simulation,$(CHECKS)/xcheck/rtl.f,xcheck_tb,$(CHECKS)/xcheck/rtl.log,-G WALKERS=$(WALKERS))
	@echo "xcheck: $(SYNTH_NETLIST)"
	@{ cat $(CHECKS)/cells/cells.f; printf '%s\n' $(MACRO_MODELS) $(SYNTH_NETLIST) tests/xcheck_tb.sv; } > $(CHECKS)/xcheck/netlist.f
	@$(call run_simulation,$(CHECKS)/xcheck/netlist.f,xcheck_tb,$(CHECKS)/xcheck/netlist.log,)

# Memory BIST through the TAP on the last layout netlist, clean and with a stuck bit in each macro, at
# the grade's clk period
MBIST_FAULTY_MACROS ?= all
mbist-netlist-sim: $(LAYOUT_PREREQUISITE) $(CHECKS)/cells/cells.f
	@mkdir -p $(CHECKS)/mbist
	@echo "mbist-netlist-sim: $(LAYOUT_NETLIST)"
	@{ cat $(CHECKS)/cells/cells.f; printf '%s\n' $(MACRO_MODELS) $(LAYOUT_NETLIST) tests/mbist_netlist_tb.sv; } > $(CHECKS)/mbist/files.f
	@$(call run_simulation,$(CHECKS)/mbist/files.f,mbist_netlist_tb,$(CHECKS)/mbist/simulation.log,+faulty_macros=$(MBIST_FAULTY_MACROS) +period_ns=$(CLK_PERIOD_NS))

# The SLVT share and the utilization are checked by the floorplan check
slvt-check: check-floorplan

# Floorplan check with settings whose fixed core is not the layout's, which it must fail
check-floorplan-bad-input: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/check_floorplan_bad_input
	@echo "check-floorplan-bad-input: settings with the core of tests/cases/outline_grown.tcl"
	@if ( SETTINGS_OVERRIDE=tests/cases/outline_grown.tcl LAYOUT_DB=$< WALKERS=$(WALKERS) LIMITS_FILE=$(LIMITS_FILE) \
		$(call run_layout,flow/check_floorplan.tcl,$(BUILD)/check_floorplan_bad_input,check_floorplan) ) > /dev/null; then \
		echo "check-floorplan-bad-input: FAIL, the check passed settings that do not match the layout"; exit 1; fi
	@grep -h "^check outline\|passed," $(BUILD)/check_floorplan_bad_input/check_floorplan.log
	@grep -q "^check outline_fixed: FAIL" $(BUILD)/check_floorplan_bad_input/check_floorplan.log || \
		{ echo "check-floorplan-bad-input: FAIL, the check did not fail on the outline"; exit 1; }
	@echo "check-floorplan-bad-input: passed, the check failed on the outline"

# Views check on copies of the views with one view spoiled, each of which it must fail
# $(1) is the case, $(2) the spoiled view, $(3) the command that writes it from the good view, and
# $(4) a piece of the failure that the case must give.
VIEWS_BAD_INPUT := $(BUILD)/views/bad_input
define views_bad_case
	@rm -rf $(VIEWS_BAD_INPUT)/$(1)
	@mkdir -p $(VIEWS_BAD_INPUT)/$(1)
	@for view in $(BUILD)/views/$(DESIGN)*; do ln -s $$(realpath $$view) $(VIEWS_BAD_INPUT)/$(1)/; done
	@rm $(VIEWS_BAD_INPUT)/$(1)/$(2)
	@echo "views-bad-input: $(1)"
	@$(3)
	@if tclsh flow/check_views.tcl $(VIEWS_BAD_INPUT)/$(1) $(DESIGN) $(GDS_TECHNOLOGY) > $(VIEWS_BAD_INPUT)/$(1).log; then \
		echo "views-bad-input: FAIL, the check passed $(1)"; exit 1; fi
	@grep "FAIL" $(VIEWS_BAD_INPUT)/$(1).log
	@grep -q "$(4)" $(VIEWS_BAD_INPUT)/$(1).log || { echo "views-bad-input: FAIL, $(1) failed for another reason"; exit 1; }
endef

views-bad-input: $(BUILD)/views/views.rpt
	$(call views_bad_case,lef_direction,$(DESIGN).lef,sed -f tests/cases/views_pin_turned.sed $(BUILD)/views/$(DESIGN).lef > $(VIEWS_BAD_INPUT)/lef_direction/$(DESIGN).lef,span_valid input against output)
	$(call views_bad_case,lef_edge,$(DESIGN).lef,awk -f tests/cases/views_pin_east.awk $(BUILD)/views/$(DESIGN).lef > $(VIEWS_BAD_INPUT)/lef_edge/$(DESIGN).lef,span_valid is on the east edge in $(DESIGN).lef and on the west edge)
	$(call views_bad_case,gds_layer,$(DESIGN).gds,klayout -b -r tests/cases/views_gds_pin_layer.py -rd gds=$(BUILD)/views/$(DESIGN).gds -rd out=$(VIEWS_BAD_INPUT)/gds_layer/$(DESIGN).gds,span_valid is on M4 in $(DESIGN).lef and on M5 in $(DESIGN).gds)
	$(call views_bad_case,sdc_source,$(DESIGN)_func_slow.sdc,sed -f tests/cases/handoff_sourced.sed $(BUILD)/views/$(DESIGN)_func_slow.sdc > $(VIEWS_BAD_INPUT)/sdc_source/$(DESIGN)_func_slow.sdc,needs another file)
	@echo "views-bad-input: passed, the check failed on each spoiled view"

# Port slack check on hand-off constraints with one budget changed, which it must fail
# The project's slacks are those of the views run.
VIEWS_SDC_BAD_INPUT := $(BUILD)/views/sdc_bad_input
views-sdc-bad-input: $(BUILD)/views/views.rpt
	@rm -rf $(VIEWS_SDC_BAD_INPUT)
	@mkdir -p $(VIEWS_SDC_BAD_INPUT)
	@echo "views-sdc-bad-input: $(DESIGN)_func_slow.sdc with the setup budget of the descriptor inputs 5 ps longer"
	@awk -f tests/cases/handoff_budget_changed.awk $(BUILD)/views/$(DESIGN)_func_slow.sdc > $(VIEWS_SDC_BAD_INPUT)/$(DESIGN)_func_slow.sdc
	@CORNER=slow PORT_SDC=$(VIEWS_SDC_BAD_INPUT)/$(DESIGN)_func_slow.sdc PORT_SLACKS=$(VIEWS_SDC_BAD_INPUT)/func_slow_handoff.tsv \
	FINAL_DB=$(BUILD)/final/$(DESIGN).odb VIEWS_SPEF=$(BUILD)/views/$(DESIGN).spef \
	$(call run_layout,flow/port_slacks.tcl,$(VIEWS_SDC_BAD_INPUT),func_slow_handoff)
	@if tclsh flow/compare_port_slacks.tcl "func slow" $(PORT_SLACK_TOLERANCE) $(BUILD)/views/port_slacks/func_slow_project.tsv \
		$(VIEWS_SDC_BAD_INPUT)/func_slow_handoff.tsv $(BUILD)/views/$(DESIGN)_func_slow.spread \
		> $(VIEWS_SDC_BAD_INPUT)/port_slacks.rpt; then \
		cat $(VIEWS_SDC_BAD_INPUT)/port_slacks.rpt; echo "views-sdc-bad-input: FAIL, the check passed a changed budget"; exit 1; fi
	@cat $(VIEWS_SDC_BAD_INPUT)/port_slacks.rpt
	@grep -q "FAIL: desc_" $(VIEWS_SDC_BAD_INPUT)/port_slacks.rpt || \
		{ echo "views-sdc-bad-input: FAIL, the check failed, but not on the descriptor inputs"; exit 1; }
	@echo "views-sdc-bad-input: the views' own slacks with every credit spread cut to a tenth"
	@awk 'NR == 1 { print; next } { printf "%s %s %.3f\n", $$1, $$2, $$3 / 10 }' $(BUILD)/views/$(DESIGN)_func_slow.spread \
		> $(VIEWS_SDC_BAD_INPUT)/spread_cut.spread
	@if [ $$(tail -n +2 $(VIEWS_SDC_BAD_INPUT)/spread_cut.spread | wc -l) = 0 ]; then \
		echo "views-sdc-bad-input: FAIL, the views list no credit spread to cut"; exit 1; fi
	@if tclsh flow/compare_port_slacks.tcl "func slow" $(PORT_SLACK_TOLERANCE) $(BUILD)/views/port_slacks/func_slow_project.tsv \
		$(BUILD)/views/port_slacks/func_slow_handoff.tsv $(VIEWS_SDC_BAD_INPUT)/spread_cut.spread \
		> $(VIEWS_SDC_BAD_INPUT)/spread_cut.rpt; then \
		cat $(VIEWS_SDC_BAD_INPUT)/spread_cut.rpt; echo "views-sdc-bad-input: FAIL, the check passed spreads too small"; exit 1; fi
	@grep "FAIL" $(VIEWS_SDC_BAD_INPUT)/spread_cut.rpt | head -2
	@echo "views-sdc-bad-input: passed, the check failed on the changed budget and on the cut spreads"

# Drop report with a bump map of one bump a rail, which it must fail
ir-report-bad-input:
	@mkdir -p $(BUILD)/ir_bad_input
	@awk -f tests/cases/ir_bumps_one_a_rail.awk $(BUMP_MAP) > $(BUILD)/ir_bad_input/bumps.map
	@echo "ir-report-bad-input: one bump a rail"
	@if $(MAKE) --no-print-directory ir-report IR_BUMP_MAP=$(BUILD)/ir_bad_input/bumps.map IR_DIR=$(BUILD)/ir_bad_input; then \
		echo "ir-report-bad-input: FAIL, the report passed a map of one bump a rail"; exit 1; fi
	@echo "ir-report-bad-input: passed, the report failed on a map of one bump a rail"

# Repair stage on a copy of the routed layout with a ground wire below the minimum width, on which the
# stage's own router check and the layout gate must both fail
ECO_BAD_INPUT := $(BUILD)/eco_bad_input
eco-bad-input: $(BUILD)/route/$(DESIGN).odb
	@rm -rf $(ECO_BAD_INPUT)
	@mkdir -p $(ECO_BAD_INPUT)
	@echo "eco-bad-input: routed layout with a ground wire below the minimum width"
	@ROUTE_DB=$< BAD_DB=$(ECO_BAD_INPUT)/route.odb $(call run_layout,tests/cases/eco_wire_broken.tcl,$(ECO_BAD_INPUT),broken)
	@grep -h "^eco-bad-input:" $(ECO_BAD_INPUT)/broken.log
	@if ( ROUTE_DB=$(ECO_BAD_INPUT)/route.odb $(call run_layout,flow/eco.tcl,$(ECO_BAD_INPUT),eco) ); then \
		echo "eco-bad-input: FAIL, the repair stage passed a layout with a narrow wire"; exit 1; fi
	@grep -h "^eco: [0-9]" $(ECO_BAD_INPUT)/eco.log || { echo "eco-bad-input: FAIL, the stage stopped before its router check"; exit 1; }
	@if tclsh flow/check_route.tcl $(ECO_BAD_INPUT)/eco.log signoff/pending eco; then \
		echo "eco-bad-input: FAIL, the layout gate passed the stage's log"; exit 1; fi
	@echo "eco-bad-input: passed, the repair stage and the layout gate failed on the narrow wire"

# Testbench with the RTL's assertions
# The sign-off command's testbench build keeps the assertions only by its simulator's default, so this
# target runs every entry of the bench's plusargs list in the four-state simulator, which evaluates them. The list, the bench
# files and the clock period are read from the grade's design description when the target runs. A run passes only when
# the simulator exits 0 within the time limit and the last line of its log is BENCH PASS.
read_design = python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); print(*($(1)), sep="\n")'
CLK_PERIOD_NS = $(shell $(call read_design,[design["clocks"][0]["period_ns"]]))
BENCH_ASSERT_RTL ?= $(shell $(call read_design,design["files"]))
BENCH_ASSERT_DIR ?= $(CHECKS)/bench_assert
BENCH_ASSERT_TIME_LIMIT ?= 120
bench-assert: $(CHECKS)/cells/cells.f
	@rm -rf $(BENCH_ASSERT_DIR)
	@mkdir -p $(BENCH_ASSERT_DIR)
	@$(call read_design,design["bench"]["plusargs"]) > $(BENCH_ASSERT_DIR)/runs.txt
	@$(call read_design,[design["bench"]["top"]]) > $(BENCH_ASSERT_DIR)/top.txt
	@$(call read_design,[design["clocks"][0]["period_ns"]]) > $(BENCH_ASSERT_DIR)/period.txt
	@{ cat $(CHECKS)/cells/cells.f; printf '%s\n' $(MACRO_MODELS) $(BENCH_ASSERT_RTL); \
	   $(call read_design,design["bench"]["files"]); } > $(BENCH_ASSERT_DIR)/files.f
	@total=$$(grep -c . $(BENCH_ASSERT_DIR)/runs.txt); \
	top=$$(cat $(BENCH_ASSERT_DIR)/top.txt); \
	period=$$(cat $(BENCH_ASSERT_DIR)/period.txt); \
	if [ "$$total" = 0 ] || [ -z "$$top" ] || [ -z "$$period" ]; then echo "bench-assert: FAIL, no bench runs in $(DESIGN_JSON)"; exit 1; fi; \
	echo "bench-assert: $$total runs of $$top with the RTL's assertions, +period_ns=$$period"; \
	start=$$(date +%s); failed=""; \
	while IFS= read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed 's/^+//; s/ *+/,/g'); \
		log=$(BENCH_ASSERT_DIR)/$$name.log; \
		run_start=$$(date +%s); \
		timeout $(BENCH_ASSERT_TIME_LIMIT) $(MAKE) --no-print-directory bench-assert-run BENCH_ASSERT_TOP="$$top" \
			BENCH_ASSERT_PLUSARGS="$$plusargs +period_ns=$$period" BENCH_ASSERT_LOG=$$log < /dev/null > /dev/null 2>&1; \
		code=$$?; \
		exit_status=$$(cat $$log.status 2>/dev/null); \
		seconds=$$(( $$(date +%s) - run_start )); \
		if [ $$code = 124 ]; then reason="time-out after $(BENCH_ASSERT_TIME_LIMIT) s"; \
		elif [ -z "$$exit_status" ]; then reason="no exit status, the run did not end"; \
		elif [ "$$exit_status" != 0 ]; then reason="simulator exit $$exit_status (error, failed assertion or crash)"; \
		elif [ $$code != 0 ]; then reason="exit $$code"; \
		elif [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then reason="last line is not BENCH PASS"; \
		elif grep -q "^BENCH FAIL" $$log; then reason="BENCH FAIL printed"; \
		else reason=""; fi; \
		if [ -z "$$reason" ]; then \
			echo "bench-assert: $$name: pass in $$seconds s"; \
		else \
			echo "bench-assert: $$name: FAIL in $$seconds s, $$reason, see $$log"; \
			grep -v "^\[\|^BENCH \|^FIGURE " $$log | head -n 4 | sed 's/^/    /'; \
			failed="$$failed $$name"; \
		fi; \
	done < $(BENCH_ASSERT_DIR)/runs.txt; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ -n "$$failed" ]; then \
		echo "bench-assert: FAIL, $$(echo $$failed | wc -w) of $$total runs failed in $$seconds s:$$failed"; exit 1; \
	fi; \
	echo "bench-assert: $$total of $$total runs passed in $$seconds s"

# One bench run, called by bench-assert under its time limit
bench-assert-run:
	@$(call run_simulation,$(BENCH_ASSERT_DIR)/files.f,$(BENCH_ASSERT_TOP),$(BENCH_ASSERT_LOG),$(BENCH_ASSERT_PLUSARGS))

# Testbench with the assertions on a copy of the RTL whose queue write is one cycle late, which it must fail
BENCH_ASSERT_BAD_INPUT := $(BUILD)/bench_assert_bad_input
bench-assert-bad-input:
	@rm -rf $(BENCH_ASSERT_BAD_INPUT)
	@mkdir -p $(BENCH_ASSERT_BAD_INPUT)/rtl
	@cp rtl/*.sv $(BENCH_ASSERT_BAD_INPUT)/rtl/
	@sed -i -f tests/cases/lookup_queue_write_late.sed $(BENCH_ASSERT_BAD_INPUT)/rtl/ptw_lookup.sv
	@if cmp -s rtl/ptw_lookup.sv $(BENCH_ASSERT_BAD_INPUT)/rtl/ptw_lookup.sv; then \
		echo "bench-assert-bad-input: FAIL, the edit changed nothing in ptw_lookup.sv"; exit 1; fi
	@echo "bench-assert-bad-input: every queue write one cycle late, so each span reaches its slot at cycle 6"
	@if $(MAKE) --no-print-directory bench-assert BENCH_ASSERT_DIR=$(BENCH_ASSERT_BAD_INPUT)/runs \
		BENCH_ASSERT_RTL="$(addprefix $(BENCH_ASSERT_BAD_INPUT)/,$(BENCH_ASSERT_RTL))"; then \
		echo "bench-assert-bad-input: FAIL, the runs passed a late queue write"; exit 1; fi
	@line=$$(grep -n "assert property (hit_bound)" $(BENCH_ASSERT_BAD_INPUT)/rtl/ptw_lookup.sv | cut -d: -f1); \
	failures=$$(cat $(BENCH_ASSERT_BAD_INPUT)/runs/*.log | grep -c "ptw_lookup.sv:$$line[^0-9]"); \
	if [ -z "$$line" ] || [ "$$failures" = 0 ]; then \
		echo "bench-assert-bad-input: FAIL, the runs failed, but not at the hit-bound assertion"; exit 1; fi; \
	echo "bench-assert-bad-input: passed, the hit-bound assertion (ptw_lookup.sv line $$line) failed $$failures times"

# Testbench with the assertions on a copy of the RTL with mutant 99 of the mutant draw, which it must fail
# The bench's outputs miss this mutant at 714 ps (runs/mutants.rst), and the span queue's assertion that a
# completed piece is stale catches it.
MUTANT_99_ASSERT ?= $(BUILD)/mutant_99_assert
MUTANT_99_EDIT ?= tests/cases/alloc_retry_piece_inverted.sed
mutant-99-assert:
	@rm -rf $(MUTANT_99_ASSERT)
	@mkdir -p $(MUTANT_99_ASSERT)/rtl
	@cp rtl/*.sv $(MUTANT_99_ASSERT)/rtl/
	@sed -i -f $(MUTANT_99_EDIT) $(MUTANT_99_ASSERT)/rtl/ptw_walker_alloc.sv
	@if [ $$(diff rtl/ptw_walker_alloc.sv $(MUTANT_99_ASSERT)/rtl/ptw_walker_alloc.sv | grep -c "^[<>]") != 8 ]; then \
		echo "mutant-99-assert: FAIL, the edit of ptw_walker_alloc.sv did not change the eight lines it should"; exit 1; fi
	@echo "mutant-99-assert: the piece flag of a retry inverted, with the RTL's assertions, +period_ns=$(CLK_PERIOD_NS)"
	@if $(MAKE) --no-print-directory bench-assert BENCH_ASSERT_DIR=$(MUTANT_99_ASSERT)/runs \
		BENCH_ASSERT_RTL="$(addprefix $(MUTANT_99_ASSERT)/,$(BENCH_ASSERT_RTL))"; then \
		echo "mutant-99-assert: FAIL, every run passed the mutant"; exit 1; fi
	@line=$$(grep -n "piece_complete |-> cmp.stale" rtl/ptw_span_queue.sv | cut -d: -f1); \
	failures=$$(cat $(MUTANT_99_ASSERT)/runs/*.log | grep -c "ptw_span_queue.sv:$$line[^0-9]"); \
	if [ -z "$$line" ] || [ "$$failures" = 0 ]; then \
		echo "mutant-99-assert: FAIL, the runs failed, but not at the stale-piece assertion"; exit 1; fi; \
	echo "mutant-99-assert: passed, the stale-piece assertion (ptw_span_queue.sv line $$line) failed $$failures times"

# The same check on a copy whose flag is moved but read unchanged, which it must fail
mutant-99-assert-bad-input:
	@if $(MAKE) --no-print-directory mutant-99-assert MUTANT_99_EDIT=tests/cases/alloc_retry_piece_held.sed \
		MUTANT_99_ASSERT=$(BUILD)/mutant_99_assert_bad_input > $(BUILD)/mutant_99_assert_bad_input.log 2>&1; then \
		echo "mutant-99-assert-bad-input: FAIL, the check passed an RTL copy that is not the mutant"; exit 1; fi
	@grep "^mutant-99-assert: FAIL" $(BUILD)/mutant_99_assert_bad_input.log | sed 's/^/    /'
	@grep -q "mutant-99-assert: FAIL, every run passed the mutant" $(BUILD)/mutant_99_assert_bad_input.log || \
		{ echo "mutant-99-assert-bad-input: FAIL, the check failed for another reason"; exit 1; }
	@echo "mutant-99-assert-bad-input: passed, the check failed on the unchanged flag"

# Property check that mutant 10 of the mutant draw changes no output
# The mutant gives stream 1's has_space as ~waiting_valid. The check proves, by induction from the first
# reset, that a waiting descriptor implies a current one in every stream context, so both forms are equal.
MUTANT_10_PROOF ?= $(BUILD)/mutant_10_proof
MUTANT_10_RTL ?= rtl/ptw_stream_context.sv
mutant-10-proof:
	@rm -rf $(MUTANT_10_PROOF)
	@mkdir -p $(MUTANT_10_PROOF)
	@sed -e "s|RTL_FILE|$(abspath $(MUTANT_10_RTL))|" -e "s|PROOF_FILE|$(abspath tests/proofs/stream_context_space.sv)|" \
		tests/proofs/stream_context_space.sby > $(MUTANT_10_PROOF)/space.sby
	@echo "mutant-10-proof: $(MUTANT_10_RTL), a waiting descriptor implies a current one after reset"
	@cd $(MUTANT_10_PROOF) && if ! timeout 600 sby -f space.sby > proof.log 2>&1; then \
		grep -E "Assert failed|DONE|ERROR" proof.log | sed 's/^/    /'; \
		echo "mutant-10-proof: FAIL, the property check did not prove the space flag ($(MUTANT_10_PROOF)/proof.log)"; exit 1; fi
	@grep -q "successful proof by k-induction" $(MUTANT_10_PROOF)/proof.log || \
		{ echo "mutant-10-proof: FAIL, no proof by induction in $(MUTANT_10_PROOF)/proof.log"; exit 1; }
	@echo "mutant-10-proof: passed, has_space equals ~waiting_valid in every reachable state (proof by induction)"

# The same check on a copy whose waiting entry is valid at reset, which it must fail
mutant-10-proof-bad-input:
	@mkdir -p $(BUILD)/mutant_10_proof_bad_input
	@sed -f tests/cases/stream_context_waiting_at_reset.sed rtl/ptw_stream_context.sv \
		> $(BUILD)/mutant_10_proof_bad_input/ptw_stream_context.sv
	@if cmp -s rtl/ptw_stream_context.sv $(BUILD)/mutant_10_proof_bad_input/ptw_stream_context.sv; then \
		echo "mutant-10-proof-bad-input: FAIL, the edit changed nothing in ptw_stream_context.sv"; exit 1; fi
	@if $(MAKE) --no-print-directory mutant-10-proof MUTANT_10_PROOF=$(BUILD)/mutant_10_proof_bad_input/proof \
		MUTANT_10_RTL=$(BUILD)/mutant_10_proof_bad_input/ptw_stream_context.sv \
		> $(BUILD)/mutant_10_proof_bad_input/check.log 2>&1; then \
		echo "mutant-10-proof-bad-input: FAIL, the check proved a copy whose waiting entry is valid at reset"; exit 1; fi
	@grep -q "Assert failed" $(BUILD)/mutant_10_proof_bad_input/proof/proof.log || \
		{ echo "mutant-10-proof-bad-input: FAIL, the check failed for another reason"; exit 1; }
	@grep "Assert failed" $(BUILD)/mutant_10_proof_bad_input/proof/proof.log | sed 's/^.*Assert/    Assert/' | sort -u
	@echo "mutant-10-proof-bad-input: passed, the check failed on a waiting entry valid at reset"

# Region check of the bench on copies of the RTL with a fault in the region table or its probe
# Each case is an edit of one RTL file, and +test=invalidation must fail it with a message of the region check.
BENCH_BAD_INPUT := $(CHECKS)/bench_bad_input
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_BAD_CASES := region_table_never_written:ptw_region_table region_probe_never_answered:ptw_region_table \
	region_table_never_emptied:ptw_stream_frontend
BENCH_BAD_ARGS = +test=invalidation +period_ns=$(CLK_PERIOD_NS)
bench-bad-input: $(CHECKS)/cells/cells.f
	@status=0; \
	for case in $(BENCH_BAD_CASES); do \
		name=$${case%%:*}; module=$${case##*:}; folder=$(BENCH_BAD_INPUT)/$$name; \
		rm -rf $$folder; mkdir -p $$folder/rtl; cp $(RTL) $$folder/rtl/; \
		sed -f tests/cases/$$name.sed rtl/$$module.sv > $$folder/rtl/$$module.sv; \
		if cmp -s rtl/$$module.sv $$folder/rtl/$$module.sv; then \
			echo "bench-bad-input: $$name: FAIL, the edit changed nothing in $$module"; status=1; continue; fi; \
		echo "bench-bad-input: $$name: +test=invalidation on a copy of the RTL"; \
		{ cat $(CHECKS)/cells/cells.f; printf '%s\n' $(MACRO_MODELS) $(addprefix $$folder/,$(RTL)) $(BENCH_FILES); } \
			> $$folder/files.f; \
		( $(call run_simulation,$$folder/files.f,datolite_ptw_tb,$$folder/simulation.log,$(BENCH_BAD_ARGS)) ) \
			> /dev/null; \
		if grep -q "^BENCH FAIL" $$folder/simulation.log && \
		   grep -q -E "BENCH ERROR region (refilled|not held|of VMID)" $$folder/simulation.log; then \
			echo "bench-bad-input: $$name: failed as it must:"; \
			grep -m 1 -E "BENCH ERROR region (refilled|not held|of VMID)" $$folder/simulation.log; \
		else \
			echo "bench-bad-input: $$name: FAIL, the region check did not fail, see $$folder/simulation.log"; status=1; \
		fi; \
	done; \
	if [ $$status = 0 ]; then echo "bench-bad-input: passed, the region check failed on every bad input"; fi; \
	exit $$status
