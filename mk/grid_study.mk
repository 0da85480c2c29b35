# Power grid variants for the 1.4 GHz grade

# The 1.2 GHz grade's routed layout, whose grid each variant replaces
# The layout is taken as it stands, and built only when it is missing. The power is that of the
# 1.4 GHz grade: the logic at its clock and each macro at 3.5 mW, at 1.25 times peak.
GRID_STUDY_DB ?= build/final/$(DESIGN).odb
GRID_STUDY_SPEF ?= build/eco/$(DESIGN).spef
GRID_STUDY_SDC ?= constraints/grade1400/func.sdc
GRID_STUDY_MACRO_MW ?= 3.5
GRID_STUDY_AIM_PCT ?= 2.7
GRID_STUDY_DIR ?= build/grid_study
GRID_VARIANTS ?= $(basename $(notdir $(wildcard flow/grid_variants/*.tcl)))
GRID_STUDY_PREREQUISITE := $(if $(wildcard $(GRID_STUDY_DB)),,$(GRID_STUDY_DB))

.PHONY: grid-study grid-study-bad-input

# Rebuild the grid of each variant and solve both rails
# The variants start from the 1.2 GHz grade's settings, so no grade settings file is read. The
# drop report ends with an error when a rail is over the limit, which here is a result and not a
# fault, so only a log without both rails' figures stops the study.
grid-study: $(GRID_STUDY_PREREQUISITE)
	@mkdir -p $(GRID_STUDY_DIR)
	@printf "variant\tVDD mV\tVDD %%\tVSS mV\tVSS %%\tanalysed mW\n" > $(GRID_STUDY_DIR)/summary.tsv
	@for variant in $(GRID_VARIANTS); do \
		out=$(GRID_STUDY_DIR)/$$variant; rm -rf $$out; mkdir -p $$out; \
		echo "grid-study: $$variant on $(GRID_STUDY_DB)"; \
		GRADE_SETTINGS= GRID_VARIANT=flow/grid_variants/$$variant.tcl LAYOUT_DB=$(GRID_STUDY_DB) BUMP_MAP=$(BUMP_MAP_FILE) \
		$(call run_layout,flow/grid_study.tcl,$$out,grid_study); \
		grep -h "^grid_study: \(core\|macro\)" $$out/grid_study.log; \
		( GRADE_SETTINGS= FUNC_SDC=$(GRID_STUDY_SDC) BUMP_MAP=$(BUMP_MAP_FILE) LAYOUT_DB=$$out/$(DESIGN).odb LAYOUT_SPEF=$(GRID_STUDY_SPEF) \
		IR_POWER_SCALE=1.25 IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_MACRO_MW=$(GRID_STUDY_MACRO_MW) IR_ACTIVITY=$(IR_ACTIVITY) \
		$(call run_layout,flow/ir_report.tcl,$$out,ir_report) ) > /dev/null || \
		grep -q "ir_report: drop over" $$out/ir_report.log || { echo "grid-study: FAIL, no drop report for $$variant"; exit 1; }; \
		grep -h "^ir_report: [0-9]\|^ir_report: V" $$out/ir_report.log; \
		[ $$(grep -c "^ir_report: V[DS][DS] worst drop" $$out/ir_report.log) = 2 ] || \
			{ echo "grid-study: FAIL, $$variant lacks a rail's drop"; exit 1; }; \
		for net in VDD VSS; do tclsh flow/drop_map.tcl $$out/$$net.voltage.csv $$net 0.63 25 > $$out/$$net.map || exit 1; done; \
		grep -h "^drop_map: *[0-9]" $$out/VSS.map | head -1; \
		awk -v variant=$$variant '/^ir_report: [0-9]/ { power = $$(NF - 1) } \
			/^ir_report: V[DS][DS] worst drop/ { mv[$$2] = $$5; pct[$$2] = $$7 } \
			END { printf "%s\t%s\t%s\t%s\t%s\t%s\n", variant, mv["VDD"], pct["VDD"], mv["VSS"], pct["VSS"], power }' \
			$$out/ir_report.log >> $(GRID_STUDY_DIR)/summary.tsv; \
		rm -f $$out/ir_instances.json $$out/$(DESIGN).odb; \
	done
	@echo "grid-study: VSS aim $(GRID_STUDY_AIM_PCT) %, limit $(IR_LIMIT_PCT) %"
	@column -t -s "$$(printf '\t')" $(GRID_STUDY_DIR)/summary.tsv

# Variant with an M7 strap wider than the deck allows, which the study must refuse
grid-study-bad-input: $(GRID_STUDY_PREREQUISITE)
	@rm -rf $(GRID_STUDY_DIR)/bad_input
	@mkdir -p $(GRID_STUDY_DIR)/bad_input
	@echo "grid-study-bad-input: tests/cases/grid_variant_wide_m7.tcl"
	@if ( GRADE_SETTINGS= GRID_VARIANT=tests/cases/grid_variant_wide_m7.tcl LAYOUT_DB=$(GRID_STUDY_DB) BUMP_MAP=$(BUMP_MAP_FILE) \
		$(call run_layout,flow/grid_study.tcl,$(GRID_STUDY_DIR)/bad_input,grid_study) ) > /dev/null; then \
		echo "grid-study-bad-input: FAIL, the study took an M7 strap wider than the deck allows"; exit 1; fi
	@grep -q "break the deck's width or spacing rules" $(GRID_STUDY_DIR)/bad_input/grid_study.log || \
		{ echo "grid-study-bad-input: FAIL, the study stopped for another reason"; exit 1; }
	@grep -h "^grid_study: .*illegal" $(GRID_STUDY_DIR)/bad_input/grid_study.log
	@echo "grid-study-bad-input: passed, the study refused the illegal strap"
