# Metal-only change of the release

METAL_ECO ?= metal_revision_1
METAL_ECO_DIR := $(BUILD)/$(METAL_ECO)
METAL_ECO_SOURCES := $(METAL_ECO_DIR)/src
METAL_ECO_CONFIG := $(SIGNOFF_CONFIG:.toml=_metal_eco.toml)
METAL_ECO_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/scenes.tcl flow/metal_eco.tcl flow/metal_eco_commands.tcl \
	flow/check_route.tcl flow/gds.py flow/picture.tcl
METAL_ECO_BENCH := $(BENCH_FILES)

# Patches of the change, applied in name order: the RTL's, then the testbench's and reference model's
METAL_ECO_PATCHES := $(sort $(wildcard eco/$(METAL_ECO)*.patch))

# The release's final database, taken as it stands
# Its base layers are fixed once the release is out, so a later change of the sources does not rebuild
# it under the change. It is built only when it is missing.
RELEASE_DB := $(BUILD)/final/$(DESIGN).odb
RELEASE_PREREQUISITE := $(if $(wildcard $(RELEASE_DB)),,$(BUILD)/final/$(DESIGN).gds)

.PHONY: metal-eco metal-eco-sources metal-eco-bad-input frozen-bad-input

metal-eco: $(METAL_ECO_DIR)/$(DESIGN).gds $(METAL_ECO_DIR)/synth/$(DESIGN).v

metal-eco-sources: $(METAL_ECO_SOURCES)/design.json

$(STAMPS)/$(METAL_ECO)_sources.sum: FORCE
	$(call stamp,$(RTL) $(METAL_ECO_BENCH) $(DESIGN_JSON) $(METAL_ECO_PATCHES),)

$(STAMPS)/$(METAL_ECO)_synth.sum: $(METAL_ECO_SOURCES)/design.json FORCE
	$(call stamp,$(addprefix $(METAL_ECO_SOURCES)/,$(RTL)) $(FUNC_SDC) tools/synth.tcl tools/flow.mk,$(WALKERS) $(SYNTH_EFFORT) $(SYNTH_VERSION))

$(STAMPS)/$(METAL_ECO).sum: $(RELEASE_PREREQUISITE) FORCE
	$(call stamp,$(RELEASE_DB) eco/$(METAL_ECO).tcl $(MODE_SDC) $(METAL_ECO_SCRIPTS) tools/flow.mk,$(LAYOUT_VERSION) $(GDS_VERSION))

# Patched copy of the RTL and the testbench, with a design file that names the copy
# The patch never touches rtl/ or tb/ themselves, so make still rebuilds the release from them.
$(METAL_ECO_SOURCES)/design.json: $(STAMPS)/$(METAL_ECO)_sources.sum
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@if [ -z "$(METAL_ECO_PATCHES)" ]; then echo "metal-eco: FAIL, no patch eco/$(METAL_ECO)*.patch"; exit 1; fi
	@echo "metal-eco: $(METAL_ECO_PATCHES) on a copy of the RTL and the testbench in $(@D)"
	@cp --parents $(RTL) $(METAL_ECO_BENCH) $(@D)/
	@for patch in $(METAL_ECO_PATCHES); do \
		patch -p1 --batch --forward -d $(@D) < $$patch > $(@D)/patch.log 2>&1 || \
			{ cat $(@D)/patch.log; echo "metal-eco: FAIL, $$patch does not apply"; exit 1; }; \
		sed 's/^/    /' $(@D)/patch.log; \
	done
	@python3 -c 'import json, sys; design = json.load(open("$(DESIGN_JSON)")); prefix = sys.argv[1] + "/"; \
		design["files"] = [prefix + name for name in design["files"]]; \
		design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
		design["model"] = prefix + design["model"]; \
		json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=1)' $(@D)

# Synthesis of the patched RTL, the reference of the change's equivalence
# The copy is synthesized as make synth does the RTL, with the copied files in place of rtl/.
$(METAL_ECO_DIR)/synth/$(DESIGN).v: private RTL := $(addprefix $(METAL_ECO_SOURCES)/,$(RTL))
$(METAL_ECO_DIR)/synth/$(DESIGN).v: $(STAMPS)/$(METAL_ECO)_synth.sum
	@mkdir -p $(@D)
	@echo "metal-eco: synthesis of the patched RTL with $(WALKERS) walkers"
	@$(call run_synthesis,$(@D))
	@tclsh flow/count_cells.tcl $@ > $(@D)/units.rpt
	@grep -h "^total" $(@D)/units.rpt

# Change of the release's wires, routed, checked and filled, then GDS and picture
# The layout gate of the flow fails on a router violation or a negative slack in the stage's log.
$(METAL_ECO_DIR)/$(DESIGN).gds: $(STAMPS)/$(METAL_ECO).sum
	@mkdir -p $(@D)
	@echo "metal-eco: eco/$(METAL_ECO).tcl on $(RELEASE_DB)"
	@RELEASE_DB=$(RELEASE_DB) METAL_ECO_CHANGE=eco/$(METAL_ECO).tcl $(call run_layout,flow/metal_eco.tcl,$(@D),metal_eco)
	@grep -h "^metal_eco: \|^timing metal_eco" $(@D)/metal_eco.log
	@tclsh flow/check_route.tcl $(@D)/metal_eco.log signoff/pending metal_eco > $(@D)/check_route.log || \
		{ grep FAIL $(@D)/check_route.log; exit 1; }
	@tail -n 1 $(@D)/check_route.log
	@$(call run_gds,$(@D)/$(DESIGN).def,$(@D)/$(DESIGN).gds)
	@grep -h "^gds:" $(@D)/$(DESIGN)_gds.log
	@PICTURE_WIDTH=800 PICTURE_LAYERS="M1 M2 M3" $(call run_picture,$(@D)/$(DESIGN).def,$(@D)/$(DESIGN).png)

# The stage on changes that it must refuse
# The cases need a kind that no spare provides, move a cell, leave two drivers on a net, and lay a wire
# that breaks the router's rules. $(1) is the case, $(2) a piece of the failure that the case must give.
METAL_ECO_BAD_INPUT := $(BUILD)/metal_eco_bad_input
define metal_eco_bad_case
	@mkdir -p $(METAL_ECO_BAD_INPUT)/$(1)
	@echo "metal-eco-bad-input: tests/cases/$(1).tcl"
	@if ( RELEASE_DB=$(RELEASE_DB) METAL_ECO_CHANGE=tests/cases/$(1).tcl \
		$(call run_layout,flow/metal_eco.tcl,$(METAL_ECO_BAD_INPUT)/$(1),metal_eco) ) > /dev/null; then \
		echo "metal-eco-bad-input: FAIL, the stage passed tests/cases/$(1).tcl"; exit 1; fi
	@grep -h "^metal_eco: FAIL" $(METAL_ECO_BAD_INPUT)/$(1)/metal_eco.log
	@grep -q "^metal_eco: FAIL: .*$(2)" $(METAL_ECO_BAD_INPUT)/$(1)/metal_eco.log || \
		{ echo "metal-eco-bad-input: FAIL, $(1) failed for another reason"; exit 1; }
	@if [ -e $(METAL_ECO_BAD_INPUT)/$(1)/$(DESIGN).odb ]; then \
		echo "metal-eco-bad-input: FAIL, the stage saved a database for $(1)"; exit 1; fi
endef

metal-eco-bad-input: $(RELEASE_PREREQUISITE)
	@rm -rf $(METAL_ECO_BAD_INPUT)
	$(call metal_eco_bad_case,metal_eco_xor2,no spare of kind xor2)
	$(call metal_eco_bad_case,metal_eco_cell_moved,moves or resizes 1 cells)
	$(call metal_eco_bad_case,metal_eco_two_drivers,has 2 drivers for 1 loads)
	$(call metal_eco_bad_case,metal_eco_wire_narrow,router violations)
	@echo "metal-eco-bad-input: passed, the stage refused every change"

# Frozen check on a copy of the change's layout with one cell moved, which it must fail
FROZEN_BAD_INPUT := $(METAL_ECO_DIR)/frozen_bad_input
frozen-bad-input: $(METAL_ECO_DIR)/$(DESIGN).gds
	@rm -rf $(FROZEN_BAD_INPUT)
	@mkdir -p $(FROZEN_BAD_INPUT)
	@echo "frozen-bad-input: $(METAL_ECO_DIR)/$(DESIGN).def with one cell moved"
	@awk -f tests/cases/frozen_cell_moved.awk $(METAL_ECO_DIR)/$(DESIGN).def > $(FROZEN_BAD_INPUT)/$(DESIGN).def
	@if cmp -s $(METAL_ECO_DIR)/$(DESIGN).def $(FROZEN_BAD_INPUT)/$(DESIGN).def; then \
		echo "frozen-bad-input: FAIL, the edit moved no cell"; exit 1; fi
	@diff $(METAL_ECO_DIR)/$(DESIGN).def $(FROZEN_BAD_INPUT)/$(DESIGN).def | grep "^[<>]" | sed 's/^/    /'
	@ln -s $$(realpath $(METAL_ECO_DIR)/$(DESIGN).gds) $(FROZEN_BAD_INPUT)/$(DESIGN).gds
	@signoff run $(METAL_ECO_CONFIG) --only frozen -D layout=$(FROZEN_BAD_INPUT) --out $(FROZEN_BAD_INPUT)/signoff \
		> $(FROZEN_BAD_INPUT)/signoff.log 2>&1; tail -n 2 $(FROZEN_BAD_INPUT)/signoff.log | sed 's/^/    /'
	@python3 -c 'import json, sys; frozen = json.load(open(sys.argv[1]))["checks"]["frozen"]; \
		failed = [item for item in frozen["items"] if item["status"] == "fail"]; \
		[print("    " + item["name"] + ": " + item["text"]) for item in failed]; \
		sys.exit(0 if frozen["status"] == "fail" and [item for item in failed if item["name"] == "base_layers"] else 1)' \
		$(FROZEN_BAD_INPUT)/signoff/report.json || \
		{ echo "frozen-bad-input: FAIL, the frozen check did not fail on the base layers"; exit 1; }
	@echo "frozen-bad-input: passed, the frozen check failed on the moved cell"

# Views of the changed layout, written as for the release
$(STAMPS)/$(METAL_ECO)_views.sum: $(METAL_ECO_DIR)/$(DESIGN).gds FORCE
	$(call stamp,$(STAMPS)/$(METAL_ECO).sum $(MODE_SDC) $(VIEWS_SCRIPTS) tools/flow.mk $(GRADE_FILES),$(LAYOUT_VERSION))

$(METAL_ECO_DIR)/views/views.rpt: $(STAMPS)/$(METAL_ECO)_views.sum
	$(call write_views,$(METAL_ECO_DIR),$(@D))

# Project checks of the changed layout
# Each is the release's check with the changed layout, its netlist and the patched sources, and
# writes into the change's own folder. scan-sim and spare-report read the spares in use from the
# stage's list of changes.
METAL_ECO_RTL = $(addprefix $(METAL_ECO_SOURCES)/,$(RTL))
METAL_ECO_CHECKS_DIR := $(METAL_ECO_DIR)/checks
METAL_ECO_CHECK_NAMES := bench-assert scan-sim xcheck clock-check check-floorplan spare-report ir-report \
	mbist-netlist-sim equiv-layout views
METAL_ECO_CHECKS := $(addprefix metal-eco-,$(METAL_ECO_CHECK_NAMES))
METAL_ECO_LAYOUT := $(METAL_ECO_DIR)/$(DESIGN).gds $(METAL_ECO_SOURCES)/design.json
SUB_MAKE := $(MAKE) --no-print-directory CHECKS=$(METAL_ECO_CHECKS_DIR)

.PHONY: metal-eco-checks $(METAL_ECO_CHECKS)

metal-eco-bench-assert: $(METAL_ECO_SOURCES)/design.json
	@$(SUB_MAKE) bench-assert DESIGN_JSON=$(METAL_ECO_SOURCES)/design.json BENCH_ASSERT_DIR=$(METAL_ECO_CHECKS_DIR)/bench_assert

metal-eco-scan-sim: $(METAL_ECO_LAYOUT)
	@$(SUB_MAKE) scan-sim LAYOUT_NETLIST=$(METAL_ECO_DIR)/$(DESIGN).v SCAN_DIR=$(METAL_ECO_CHECKS_DIR)/scan \
		SCAN_USED_SPARES=$(METAL_ECO_DIR)/changes.rpt

metal-eco-xcheck: $(METAL_ECO_LAYOUT)
	@$(SUB_MAKE) xcheck XCHECK_RTL="$(METAL_ECO_RTL)" SYNTH_NETLIST=$(METAL_ECO_DIR)/$(DESIGN).v

metal-eco-clock-check: $(METAL_ECO_LAYOUT)
	@$(SUB_MAKE) clock-check CLOCK_CHECK_STAGE=$(METAL_ECO)

metal-eco-check-floorplan: $(METAL_ECO_LAYOUT)
	@$(SUB_MAKE) check-floorplan CHECK_FLOORPLAN_DB=$(METAL_ECO_DIR)/$(DESIGN).odb

metal-eco-spare-report: $(METAL_ECO_LAYOUT)
	@$(SUB_MAKE) spare-report SPARE_DEF=$(METAL_ECO_DIR)/$(DESIGN).def SPARE_USED=$(METAL_ECO_DIR)/changes.rpt

metal-eco-ir-report: $(METAL_ECO_LAYOUT)
	@$(SUB_MAKE) ir-report IR_LAYOUT=$(METAL_ECO_DIR) IR_SPEF=$(METAL_ECO_DIR)/$(DESIGN).spef IR_DIR=$(METAL_ECO_DIR)/ir

metal-eco-mbist-netlist-sim: $(METAL_ECO_LAYOUT)
	@$(SUB_MAKE) mbist-netlist-sim LAYOUT_NETLIST=$(METAL_ECO_DIR)/$(DESIGN).v

# Equivalence in two proofs: the patched RTL with its synthesized netlist, guided by that synthesis's
# stages, and that netlist with the changed layout's. The changed layout descends from the release's
# synthesis, so no stages guide a proof of it against the patched RTL in one step, and such a proof
# gave no answer within its budget.
metal-eco-equiv-layout: $(METAL_ECO_LAYOUT) $(METAL_ECO_DIR)/synth/$(DESIGN).v
	@$(SUB_MAKE) equiv SYNTH_NETLIST=$(METAL_ECO_DIR)/synth/$(DESIGN).v EQUIV_RTL="$(METAL_ECO_RTL)" \
		SYNTH_STAGES=$(METAL_ECO_DIR)/synth/stages
	@GOLDEN_NETLIST=$(METAL_ECO_DIR)/synth/$(DESIGN).v $(SUB_MAKE) equiv-layout LAYOUT_NETLIST=$(METAL_ECO_DIR)/$(DESIGN).v \
		EQUIV_RTL="$(METAL_ECO_RTL)"

metal-eco-views: $(METAL_ECO_DIR)/views/views.rpt
	@tail -n 1 $<

# Window in which the gate in front of fault_irq can pulse, at SS and FF (doc/design_review.rst, DR-45)
# A report, not a check: the interface requires fault_irq to be sampled on hclk. Each corner is timed
# in a session of its own on the checks' thread count. The script fails where fault_irq's buffer is not driven
# by a NOR2, as on the base layout (metal-eco-pulse-report-bad-input).
PULSE_CORNERS ?= slow fast
PULSE_DB ?= $(METAL_ECO_DIR)/$(DESIGN).odb
PULSE_DIR ?= $(METAL_ECO_DIR)/pulse
.PHONY: metal-eco-pulse-report metal-eco-pulse-report-bad-input
metal-eco-pulse-report: $(METAL_ECO_LAYOUT)
	@mkdir -p $(PULSE_DIR)
	@status=0; for corner in $(PULSE_CORNERS); do \
		( LAYOUT_DB=$(PULSE_DB) PULSE_CORNER=$$corner \
		$(call run_layout_report,flow/pulse_report.tcl,$(PULSE_DIR),pulse_report_$$corner) ) > /dev/null || status=1; \
		grep -h "^pulse_report\|^Error\|ERROR" $(PULSE_DIR)/pulse_report_$$corner.log || status=1; \
	done; exit $$status

metal-eco-pulse-report-bad-input: $(RELEASE_DB)
	@if $(MAKE) --no-print-directory metal-eco-pulse-report PULSE_DB=$(RELEASE_DB) PULSE_CORNERS=slow \
		PULSE_DIR=$(METAL_ECO_DIR)/pulse_bad_input > /dev/null 2>&1; then \
		echo "metal-eco-pulse-report-bad-input: FAIL, the report found a NOR2 in front of fault_irq on the base layout"; exit 1; fi
	@grep -h "pulse_report:" $(METAL_ECO_DIR)/pulse_bad_input/pulse_report_slow.log | head -1
	@echo "metal-eco-pulse-report-bad-input: passed, the report failed on the base layout"

# Every project check of the changed layout, each reported as it ends
metal-eco-checks:
	@status=0; for check in $(METAL_ECO_CHECKS); do \
		mkdir -p $(METAL_ECO_CHECKS_DIR); \
		if $(MAKE) --no-print-directory $$check > $(METAL_ECO_CHECKS_DIR)/$$check.log 2>&1; then \
			echo "metal-eco-checks: $$check: pass ($$(tail -1 $(METAL_ECO_CHECKS_DIR)/$$check.log))"; \
		else \
			echo "metal-eco-checks: $$check: FAIL, see $(METAL_ECO_CHECKS_DIR)/$$check.log"; \
			tail -5 $(METAL_ECO_CHECKS_DIR)/$$check.log; status=1; \
		fi; \
	done; exit $$status

# Scan shift of the changed netlist told of only the first spare flop in use, which it must fail on
# the other, and the spare report told of a spare that the layout lacks, which it must fail
.PHONY: metal-eco-checks-bad-input
METAL_ECO_BAD_CHECKS := $(METAL_ECO_DIR)/checks_bad_input
metal-eco-checks-bad-input: $(METAL_ECO_LAYOUT)
	@rm -rf $(METAL_ECO_BAD_CHECKS)
	@mkdir -p $(METAL_ECO_BAD_CHECKS)
	@awk '/^cell used spare_.*\(SDFH/ { if (seen++) next } { print }' $(METAL_ECO_DIR)/changes.rpt > $(METAL_ECO_BAD_CHECKS)/one_flop.rpt
	@echo "metal-eco-checks-bad-input: scan-sim told of $$(grep -c '^cell used spare_.*(SDFH' $(METAL_ECO_BAD_CHECKS)/one_flop.rpt) of $$(grep -c '^cell used spare_.*(SDFH' $(METAL_ECO_DIR)/changes.rpt) spare flops in use"
	@if tclsh tests/scan_chains.tcl $(METAL_ECO_DIR)/$(DESIGN).v $(METAL_ECO_BAD_CHECKS)/chains.f $(METAL_ECO_BAD_CHECKS)/one_flop.rpt \
		> $(METAL_ECO_BAD_CHECKS)/scan_chains.log 2>&1; then \
		echo "metal-eco-checks-bad-input: FAIL, the scan chain check passed a clocked spare flop that it was not told of"; exit 1; fi
	@grep -h "has its clock pin on" $(METAL_ECO_BAD_CHECKS)/scan_chains.log
	@sed 's/^cell used spare_g\([0-9]*\)_nand2_\([0-9]*\) /cell used spare_g\1_nand2_9\2 /' $(METAL_ECO_DIR)/changes.rpt > $(METAL_ECO_BAD_CHECKS)/missing_spare.rpt
	@if $(MAKE) --no-print-directory spare-report SPARE_DEF=$(METAL_ECO_DIR)/$(DESIGN).def SPARE_USED=$(METAL_ECO_BAD_CHECKS)/missing_spare.rpt \
		> $(METAL_ECO_BAD_CHECKS)/spare_report.log 2>&1; then \
		echo "metal-eco-checks-bad-input: FAIL, the spare report passed spares that the layout lacks"; exit 1; fi
	@grep -h "FAIL .*in use by the change" $(METAL_ECO_BAD_CHECKS)/spare_report.log | head -2
	@echo "metal-eco-checks-bad-input: passed, scan-sim failed on the flop left out and spare-report on the missing spares"

# Second proof of the change's equivalence on a copy of the changed netlist whose gate at fault_irq
# is a nand2 instead of a nor2, which it must fail
.PHONY: metal-eco-equiv-bad-input
metal-eco-equiv-bad-input: private EQUIV_RTL = $(METAL_ECO_RTL)
metal-eco-equiv-bad-input: $(METAL_ECO_LAYOUT) $(METAL_ECO_DIR)/synth/$(DESIGN).v
	@rm -rf $(METAL_ECO_BAD_CHECKS)/equiv
	@mkdir -p $(METAL_ECO_BAD_CHECKS)/equiv
	@awk -f tests/cases/metal_eco_gate_swapped.awk $(METAL_ECO_DIR)/$(DESIGN).v > $(METAL_ECO_BAD_CHECKS)/equiv/$(DESIGN).v \
		2> $(METAL_ECO_BAD_CHECKS)/equiv/edit.log
	@if ! grep -q "swapped gate" $(METAL_ECO_BAD_CHECKS)/equiv/edit.log; then \
		echo "metal-eco-equiv-bad-input: FAIL, the edit found no gate at fault_irq"; exit 1; fi
	@sed 's/^/metal-eco-equiv-bad-input: /' $(METAL_ECO_BAD_CHECKS)/equiv/edit.log
	@if ( GOLDEN_NETLIST=$(METAL_ECO_DIR)/synth/$(DESIGN).v \
		$(call run_equivalence,layout,$(METAL_ECO_BAD_CHECKS)/equiv/$(DESIGN).v,$(METAL_ECO_BAD_CHECKS)/equiv/work) ) \
		> $(METAL_ECO_BAD_CHECKS)/equiv/equiv.log 2>&1; then \
		echo "metal-eco-equiv-bad-input: FAIL, the proof passed a swapped gate"; exit 1; fi
	@grep -h "Verdict" $(METAL_ECO_BAD_CHECKS)/equiv/equiv.log | cut -c1-200
	@grep -q "Verdict: NOT-EQUIVALENT" $(METAL_ECO_BAD_CHECKS)/equiv/equiv.log || \
		{ echo "metal-eco-equiv-bad-input: FAIL, the proof gave no answer rather than a difference"; exit 1; }
	@echo "metal-eco-equiv-bad-input: passed, the proof failed on the swapped gate"
