# Checks of the netlists

CHECKS := $(BUILD)/checks
SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SYNTH_STAGES := $(BUILD)/synth/stages
XCHECK_RTL ?= $(RTL)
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

.PHONY: equiv equiv-layout scan-sim xcheck mbist-netlist-sim slvt-check views-bad-input views-sdc-bad-input ir-report-bad-input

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

# Scan shift through every chain of the last layout netlist
scan-sim: $(LAYOUT_PREREQUISITE) $(CHECKS)/cells/cells.f
	@mkdir -p $(CHECKS)/scan
	@echo "scan-sim: chains of $(LAYOUT_NETLIST)"
	@tclsh tests/scan_chains.tcl $(LAYOUT_NETLIST) $(CHECKS)/scan/chains.f
	@{ cat $(CHECKS)/cells/cells.f; printf '%s\n' $(MACRO_MODELS) $(LAYOUT_NETLIST) tests/scan_shift_tb.sv; \
	   cat $(CHECKS)/scan/chains.f; } > $(CHECKS)/scan/files.f
	@$(call run_simulation,$(CHECKS)/scan/files.f,scan_shift_tb,$(CHECKS)/scan/simulation.log,)

# Unknown control outputs after each reset, in the RTL and in the synthesized netlist
xcheck: $(SYNTH_NETLIST) $(CHECKS)/cells/cells.f
	@mkdir -p $(CHECKS)/xcheck
	@echo "xcheck: RTL"
	@{ cat $(CHECKS)/cells/cells.f; printf '%s\n' $(MACRO_MODELS) $(XCHECK_RTL) tests/xcheck_tb.sv; } > $(CHECKS)/xcheck/rtl.f
	@$(call run_simulation,$(CHECKS)/xcheck/rtl.f,xcheck_tb,$(CHECKS)/xcheck/rtl.log,-G WALKERS=$(WALKERS))
	@echo "xcheck: $(SYNTH_NETLIST)"
	@{ cat $(CHECKS)/cells/cells.f; printf '%s\n' $(MACRO_MODELS) $(SYNTH_NETLIST) tests/xcheck_tb.sv; } > $(CHECKS)/xcheck/netlist.f
	@$(call run_simulation,$(CHECKS)/xcheck/netlist.f,xcheck_tb,$(CHECKS)/xcheck/netlist.log,)

# Memory BIST through the TAP on the last layout netlist, clean and with a stuck bit in each macro
MBIST_FAULTY_MACROS ?= all
mbist-netlist-sim: $(LAYOUT_PREREQUISITE) $(CHECKS)/cells/cells.f
	@mkdir -p $(CHECKS)/mbist
	@echo "mbist-netlist-sim: $(LAYOUT_NETLIST)"
	@{ cat $(CHECKS)/cells/cells.f; printf '%s\n' $(MACRO_MODELS) $(LAYOUT_NETLIST) tests/mbist_netlist_tb.sv; } > $(CHECKS)/mbist/files.f
	@$(call run_simulation,$(CHECKS)/mbist/files.f,mbist_netlist_tb,$(CHECKS)/mbist/simulation.log,+faulty_macros=$(MBIST_FAULTY_MACROS))

# The SLVT share and the utilization are checked by the floorplan check
slvt-check: check-floorplan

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
		$(VIEWS_SDC_BAD_INPUT)/func_slow_handoff.tsv > $(VIEWS_SDC_BAD_INPUT)/port_slacks.rpt; then \
		cat $(VIEWS_SDC_BAD_INPUT)/port_slacks.rpt; echo "views-sdc-bad-input: FAIL, the check passed a changed budget"; exit 1; fi
	@cat $(VIEWS_SDC_BAD_INPUT)/port_slacks.rpt
	@echo "views-sdc-bad-input: passed, the check failed on the changed budget"

# Drop report with a bump map of one bump a rail, which it must fail
ir-report-bad-input:
	@mkdir -p $(BUILD)/ir_bad_input
	@awk -f tests/cases/ir_bumps_one_a_rail.awk $(BUMP_MAP) > $(BUILD)/ir_bad_input/bumps.map
	@echo "ir-report-bad-input: one bump a rail"
	@if $(MAKE) --no-print-directory ir-report IR_BUMP_MAP=$(BUILD)/ir_bad_input/bumps.map IR_DIR=$(BUILD)/ir_bad_input; then \
		echo "ir-report-bad-input: FAIL, the report passed a map of one bump a rail"; exit 1; fi
	@echo "ir-report-bad-input: passed, the report failed on a map of one bump a rail"
