# Build of datolite_ptw

DESIGN := datolite_ptw
DEFAULT_WALKERS := 9
WALKERS ?= $(DEFAULT_WALKERS)
MACROS := fakeram_256x64 fakeram7_128x64 fakeregfile_128x64

# Speed grades
# GRADE=1200 (the default) is the 1.2 GHz grade of releases 1.0 and 1.1, GRADE=1400 the 1.4 GHz grade
# of release 1.2, in the same outline with the same pins and bump map. A grade has its own functional
# and MBIST constraints, design description (the bench's clock period), sign-off configuration, flow
# settings and build folder. The 1.4 GHz grade's settings, flow/grade1400.tcl, are read at the end
# of flow/settings.tcl and replace only the values that the plan's section on the grade gives reasons for.
GRADE ?= 1200
GRADES := 1200 1400
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE); the grades are $(GRADES))
endif

# Sources
RTL := rtl/ptw_pkg.sv $(filter-out rtl/ptw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ifeq ($(GRADE),1200)
FUNC_SDC := constraints/func.sdc
MODE_SDC := constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
LIMITS_FILE := signoff/$(DESIGN).limits.toml
GRADE_SETTINGS :=
GRADE_FILES :=
else
FUNC_SDC := constraints/grade$(GRADE)/func.sdc
MODE_SDC := constraints/grade$(GRADE)/func.sdc constraints/grade$(GRADE)/mbist.sdc constraints/shift.sdc
DESIGN_JSON := design_$(GRADE).json
SIGNOFF_CONFIG := signoff/$(DESIGN)_$(GRADE).toml
LIMITS_FILE := signoff/$(DESIGN)_$(GRADE).limits.toml
GRADE_SETTINGS := flow/grade$(GRADE).tcl
GRADE_FILES := $(GRADE_SETTINGS)
endif
BUMP_MAP_FILE := flow/$(DESIGN).bumps

# Build folders
# The default walker count builds in build/, any other count in a folder of its own with a bump map
# of its own die. The default must be the RTL's own.
RTL_WALKERS := $(shell sed -n 's/^ *parameter int WALKERS *= *\([0-9][0-9]*\).*/\1/p' rtl/datolite_ptw.sv)
ifneq ($(RTL_WALKERS),$(DEFAULT_WALKERS))
$(error DEFAULT_WALKERS is $(DEFAULT_WALKERS), but rtl/datolite_ptw.sv has $(RTL_WALKERS))
endif
ifeq ($(WALKERS),$(DEFAULT_WALKERS))
BUILD := $(if $(filter 1200,$(GRADE)),build,build/grade$(GRADE))
BUMP_MAP := $(BUMP_MAP_FILE)
else ifneq ($(GRADE),1200)
$(error a walker count other than $(DEFAULT_WALKERS) is built in the 1.2 GHz grade only)
else
BUILD := build/walkers$(WALKERS)
BUMP_MAP := $(BUILD)/floorplan/bumps.map
endif
STAMPS := $(BUILD)/stamps

# Synthesis effort of the grade
# At 714 ps and medium effort, synthesis's own estimate missed the clock by 96 ps and the
# placed netlist by 62.8 ps, on the stream contexts' 48-bit address sums. High effort builds at both
# efforts and keeps the better. An effort that a calling make exports (medium, from the 1.2 GHz
# grade's make ci) does not count; one given on the command line does.
ifeq ($(GRADE),1400)
ifneq ($(origin SYNTH_EFFORT),command line)
SYNTH_EFFORT := high
endif
endif

include tools/flow.mk


FLOW_COMMON := flow/settings.tcl flow/libraries.tcl
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/spares.tcl flow/bumps.tcl flow/scan.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/timing.tcl flow/picture.tcl
CTS_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/scenes.tcl flow/clocks.tcl flow/cts.tcl
ROUTE_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/scenes.tcl flow/route.tcl
ECO_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/scenes.tcl flow/eco.tcl
FINAL_SCRIPTS := flow/settings.tcl flow/final.tcl flow/gds.py flow/picture.tcl
VIEWS_SCRIPTS := flow/settings.tcl flow/corner_libraries.tcl flow/abstract.tcl flow/timing_model.tcl flow/clocks.tcl \
	flow/clock_arrivals.tcl flow/handoff_sdc.tcl flow/port_slacks.tcl flow/compare_port_slacks.tcl flow/check_views.tcl \
	flow/view_pins.py
MODE_SDCS := $(MODE_SDC)
export FUNC_SDC MODE_SDCS BUMP_MAP GRADE_SETTINGS

# GDS of a routed DEF with the kit's cell layouts: $(1) is the DEF, $(2) the GDS
# The SRAM models have no layout and stay empty cells.
GDS_VERSION := $(shell klayout -v 2>/dev/null)
GDS_TECHNOLOGY := $(PLATFORM_DIR)/KLayout/asap7.lyt
define run_gds
	klayout -b -r flow/gds.py -rd def=$(1) -rd out=$(2) -rd lyt=$(GDS_TECHNOLOGY) \
		-rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
		-rd cells="$(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
		-rd allow_empty='fake.*' > $(2:.gds=_gds.log) 2>&1 || { tail -20 $(2:.gds=_gds.log); exit 1; }
endef

# Specification's clock limits in ps, at the slow corner and held at the fast one too
CLOCK_INSERTION_LIMIT ?= 380
CLOCK_SKEW_LIMIT ?= 60
CLOCK_CHECK_STAGE ?= eco
CLOCK_CHECK_CORNERS ?= slow fast

.DEFAULT_GOAL := place
.PHONY: synth floorplan place cts route eco final views clock-check bumps bump-sources ir-report check-floorplan spare-report spare-report-bad-input clean-layout FORCE
FORCE:

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).gds
views: $(BUILD)/views/views.rpt
	@echo "views: the report of the views check on the present inputs"
	@tail -n 1 $<

# Hash stamps
# A stamp holds the sum of a stage's inputs and is rewritten only when that sum changes, so a stage
# runs again when the content of its inputs changes, whatever their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/flow.mk,$(WALKERS) $(SYNTH_EFFORT) $(SYNTH_VERSION))

$(STAMPS)/floorplan.sum: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$(BUILD)/synth/$(DESIGN).v $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) $(wildcard $(BUMP_MAP)) tools/flow.mk $(GRADE_FILES),$(LAYOUT_VERSION))

$(STAMPS)/place.sum: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$(STAMPS)/floorplan.sum $(MODE_SDC) $(PLACE_SCRIPTS) $(PRE_GLOBAL_PLACE_TCL) tools/flow.mk $(GRADE_FILES),$(LAYOUT_VERSION))

$(STAMPS)/cts.sum: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,$(STAMPS)/place.sum $(MODE_SDC) $(CTS_SCRIPTS) $(POST_CTS_TCL) tools/flow.mk $(GRADE_FILES),$(LAYOUT_VERSION) $(CTS_ARGS))

$(STAMPS)/route.sum: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,$(STAMPS)/cts.sum $(MODE_SDC) $(ROUTE_SCRIPTS) $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL) tools/flow.mk $(GRADE_FILES),$(LAYOUT_VERSION))

$(STAMPS)/eco.sum: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call stamp,$(STAMPS)/route.sum $(MODE_SDC) $(ECO_SCRIPTS) tools/flow.mk $(GRADE_FILES),$(LAYOUT_VERSION))

$(STAMPS)/final.sum: $(BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,$(STAMPS)/eco.sum $(FINAL_SCRIPTS) tools/flow.mk $(GRADE_FILES),$(LAYOUT_VERSION) $(GDS_VERSION))

$(STAMPS)/views.sum: $(BUILD)/final/$(DESIGN).gds FORCE
	$(call stamp,$(STAMPS)/final.sum $(MODE_SDC) $(VIEWS_SCRIPTS) tools/flow.mk $(GRADE_FILES),$(LAYOUT_VERSION))

# Synthesis
$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth.sum
	@mkdir -p $(@D)
	@echo "synth: $(DESIGN) with $(WALKERS) walkers"
	@$(call run_synthesis,$(@D))
	@tclsh flow/count_cells.tcl $@ > $(@D)/units.rpt
	@cat $(@D)/units.rpt

# Floorplan, pins, power grid and scan flops
$(BUILD)/floorplan/$(DESIGN).odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(@D)
	@echo "floorplan: $(DESIGN)"
	@NETLIST=$(BUILD)/synth/$(DESIGN).v WALKERS=$(WALKERS) $(call run_layout,flow/floorplan.tcl,$(@D),floorplan)
	@grep -h "^floorplan:\|^macros:\|^pdn:\|^spares:\|^scan:" $(@D)/floorplan.log

# Write the committed bump map from the present die
bumps:
	$(MAKE) floorplan BUMP_MAP=$(BUILD)/floorplan/bumps.map
	cp $(BUILD)/floorplan/bumps.map $(BUMP_MAP_FILE)

# Placement, scan chains and timing in each mode
$(BUILD)/place/$(DESIGN).odb: $(STAMPS)/place.sum
	@mkdir -p $(@D)
	@echo "place: $(DESIGN)"
	@FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb $(call run_layout,flow/place.tcl,$(@D),place)
	@grep -h "^scan:" $(@D)/place.log
	@for sdc in $(MODE_SDC); do mode=$$(basename $$sdc .sdc); \
		MODE=$$mode MODE_SDC=$$sdc LAYOUT_DB=$@ $(call run_layout,flow/timing.tcl,$(@D),timing_$$mode) || exit 1; done
	@grep -h "^timing" $(@D)/timing_func.log $(@D)/timing_mbist.log $(@D)/timing_shift.log
	@$(call run_picture,$(@D)/$(DESIGN).def,$(@D)/$(DESIGN).png)

# Clock trees, with the macros clocked from the register tree, and timing repair at both corners
$(BUILD)/cts/$(DESIGN).odb: $(STAMPS)/cts.sum
	@mkdir -p $(@D)
	@echo "cts: $(DESIGN)"
	@PLACE_DB=$(BUILD)/place/$(DESIGN).odb $(call run_layout,flow/cts.tcl,$(@D),cts)
	@grep -h "^cts: [0-9]\|^cts: scan_en\|^clocks cts \|^timing cts " $(@D)/cts.log

# Global routing, repair on global routes, detailed routing
$(BUILD)/route/$(DESIGN).odb: $(STAMPS)/route.sum
	@mkdir -p $(@D)
	@echo "route: $(DESIGN)"
	@CTS_DB=$(BUILD)/cts/$(DESIGN).odb $(call run_layout,flow/route.tcl,$(@D),route)
	@grep -h "^route:\|^timing route \|^timing route_global \|GRT-9010" $(@D)/route.log

# Repair on extracted wires at both corners, legalizing and routing only what changed
$(BUILD)/eco/$(DESIGN).odb: $(STAMPS)/eco.sum
	@mkdir -p $(@D)
	@echo "eco: $(DESIGN)"
	@ROUTE_DB=$(BUILD)/route/$(DESIGN).odb $(call run_layout,flow/eco.tcl,$(@D),eco)
	@grep -h "^eco: \|^timing eco" $(@D)/eco.log

# Fill, GDS and picture
$(BUILD)/final/$(DESIGN).gds: $(STAMPS)/final.sum
	@mkdir -p $(@D)
	@echo "final: $(DESIGN)"
	@ECO_DB=$(BUILD)/eco/$(DESIGN).odb $(call run_layout,flow/final.tcl,$(@D),final)
	@$(call run_gds,$(@D)/$(DESIGN).def,$(@D)/$(DESIGN).gds)
	@grep -h "^gds:" $(@D)/$(DESIGN)_gds.log
	@PICTURE_WIDTH=800 PICTURE_LAYERS="M1 M2 M3" $(call run_picture,$(@D)/$(DESIGN).def,$(@D)/$(DESIGN).png)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/$(DESIGN).gds ;

# Hand-off views of the final layout
# The timing models are written from a copy of the functional constraints without the driving
# cells, so that no arc can count the clock port's driver. Each corner gets a session of its own,
# because with both corners loaded the fast model took the slow corner's minimum period and no
# operating conditions of its own. The hand-off constraints of each mode and corner state the port
# budgets as plain numbers, so they need no file of the sign-off command.
VIEWS_MODES := $(basename $(notdir $(MODE_SDC)))
mode_sdc = $$(for sdc in $(MODE_SDC); do [ $$(basename $$sdc .sdc) = $(1) ] && echo $$sdc; done)
VIEWS_CORNERS := slow fast
VIEWS_LOGS = abstract timing_model_slow timing_model_fast $(foreach corner,$(VIEWS_CORNERS),clock_arrivals_$(corner)) \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),handoff_sdc_$(mode)_$(corner)))
$(BUILD)/views/views.rpt: $(STAMPS)/views.sum
	$(call write_views,$(BUILD)/final,$(@D))

# Views of a layout and their checks: $(1) is the folder of the layout, $(2) that of the views
define write_views
	@rm -rf $(2)
	@mkdir -p $(2)/port_slacks
	@echo "views: $(DESIGN)"
	@FINAL_DB=$(1)/$(DESIGN).odb $(call run_layout,flow/abstract.tcl,$(2),abstract)
	@sed '/set_driving_cell/d' $(FUNC_SDC) > $(2)/timing_model_func.sdc
	@CORNER=slow FINAL_DB=$(1)/$(DESIGN).odb MODEL_SDC=$(2)/timing_model_func.sdc VIEWS_SPEF=$(2)/$(DESIGN).spef \
	$(call run_layout,flow/timing_model.tcl,$(2),timing_model_slow)
	@CORNER=fast FINAL_DB=$(1)/$(DESIGN).odb MODEL_SDC=$(2)/timing_model_func.sdc VIEWS_SPEF=$(2)/$(DESIGN).spef \
	$(call run_layout,flow/timing_model.tcl,$(2),timing_model_fast)
	@for corner in $(VIEWS_CORNERS); do \
		CORNER=$$corner FINAL_DB=$(1)/$(DESIGN).odb MODE_SDC=$(FUNC_SDC) VIEWS_SPEF=$(2)/$(DESIGN).spef \
		CLOCK_REPORT=$(2)/clocks_$$corner.rpt $(call run_layout,flow/clock_arrivals.tcl,$(2),clock_arrivals_$$corner); \
	done
	@for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
		MODE=$$mode CORNER=$$corner FINAL_DB=$(1)/$(DESIGN).odb MODE_SDC=$(call mode_sdc,$$mode) \
		VIEWS_SPEF=$(2)/$(DESIGN).spef HANDOFF_SDC=$(2)/$(DESIGN)_$${mode}_$$corner.sdc \
		$(call run_layout,flow/handoff_sdc.tcl,$(2),handoff_sdc_$${mode}_$$corner); \
	done; done
	@grep -h "^views\|^handoff_sdc" $(foreach log,$(VIEWS_LOGS),$(2)/$(log).log) > $(2)/views.rpt.new
	@cat $(2)/views.rpt.new
	@$(call check_port_slacks,$(2),$(1))
	@cat $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(2)/port_slacks/$(mode)_$(corner).rpt)) >> $(2)/views.rpt.new
	@cp $(1)/$(DESIGN).v $(1)/$(DESIGN).gds $(2)/
	@tclsh flow/check_views.tcl $(2) $(DESIGN) $(GDS_TECHNOLOGY) > $(2)/check_views.rpt; status=$$?; \
	cat $(2)/check_views.rpt; cat $(2)/check_views.rpt >> $(2)/views.rpt.new; [ $$status = 0 ] && mv $(2)/views.rpt.new $(2)/views.rpt
endef

# Port slacks of every mode and corner with the project's and with the hand-off constraints
# $(1) is the views folder and $(2) that of the layout. Each mode and corner is timed in two sessions of its own, and every port's
# setup and hold slack, rising and falling, must agree within the tolerance in ps.
PORT_SLACK_TOLERANCE ?= 0.1
define check_port_slacks
	status=0; \
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
		for constraints in project handoff; do \
			sdc=$(call mode_sdc,$$mode); [ $$constraints = handoff ] && sdc=$(1)/$(DESIGN)_$${mode}_$$corner.sdc; \
			CORNER=$$corner PORT_SDC=$$sdc PORT_SLACKS=$(1)/port_slacks/$${mode}_$${corner}_$$constraints.tsv \
			FINAL_DB=$(2)/$(DESIGN).odb VIEWS_SPEF=$(1)/$(DESIGN).spef \
			$(call run_layout,flow/port_slacks.tcl,$(1)/port_slacks,$${mode}_$${corner}_$$constraints); \
		done; \
		tclsh flow/compare_port_slacks.tcl "$$mode $$corner" $(PORT_SLACK_TOLERANCE) $(1)/port_slacks/$${mode}_$${corner}_project.tsv \
			$(1)/port_slacks/$${mode}_$${corner}_handoff.tsv $(1)/$(DESIGN)_$${mode}_$$corner.spread \
			> $(1)/port_slacks/$${mode}_$$corner.rpt || status=1; \
		cat $(1)/port_slacks/$${mode}_$$corner.rpt; \
	done; done; \
	[ $$status = 0 ]
endef

# Clock insertion delay and skew of a built tree against the specification's limits
# Each corner is timed in a session of its own, and every corner is reported before a failure ends the target.
clock-check: $(BUILD)/$(CLOCK_CHECK_STAGE)/$(DESIGN).odb
	@status=0; for corner in $(CLOCK_CHECK_CORNERS); do \
		( LAYOUT_DB=$< CLOCK_CORNER=$$corner CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
		$(call run_layout,flow/clock_check.tcl,$(BUILD)/$(CLOCK_CHECK_STAGE),clock_check_$$corner) ) > /dev/null || status=1; \
		grep -h "^clock_check" $(BUILD)/$(CLOCK_CHECK_STAGE)/clock_check_$$corner.log || status=1; \
	done; exit $$status

# Supply feed points under the bumps, for the sign-off configuration
bump-sources: $(BUILD)/place/$(DESIGN).odb
	@LAYOUT_DB=$< SOURCES_FILE=$(BUILD)/place/power_sources.toml $(call run_layout,flow/bump_sources.tcl,$(BUILD)/place,bump_sources)
	@echo "bump-sources: wrote $(BUILD)/place/power_sources.toml"

# Static drop of each rail at 1.25 times peak power, fed at the bumps of a map
# The macros take the specification's 3 mW each at 1.2 GHz and 3.5 mW at 1.4 GHz, the same energy a
# read, and the logic the given activity.
IR_POWER_SCALE ?= 1.25
IR_LIMIT_PCT ?= 3.0
IR_MACRO_MW ?= $(if $(filter 1400,$(GRADE)),3.5,3.0)
IR_ACTIVITY ?= 0.2
IR_DIR ?= $(BUILD)/ir
IR_BUMP_MAP ?= $(BUMP_MAP)
IR_LAYOUT ?= $(BUILD)/final
IR_SPEF ?= $(BUILD)/eco/$(DESIGN).spef
ir-report: $(IR_LAYOUT)/$(DESIGN).gds
	@mkdir -p $(IR_DIR)
	@echo "ir-report: $(IR_LAYOUT)/$(DESIGN).odb fed at the bumps of $(IR_BUMP_MAP)"
	@BUMP_MAP=$(IR_BUMP_MAP) LAYOUT_DB=$(IR_LAYOUT)/$(DESIGN).odb LAYOUT_SPEF=$(IR_SPEF) IR_POWER_SCALE=$(IR_POWER_SCALE) \
	IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_MACRO_MW=$(IR_MACRO_MW) IR_ACTIVITY=$(IR_ACTIVITY) \
	$(call run_layout,flow/ir_report.tcl,$(IR_DIR),ir_report)
	@grep -h "^ir_report" $(IR_DIR)/ir_report.log

# Picture of the final layout for the README, reduced to 64 colours (ImageMagick)
.PHONY: readme-picture
README_PICTURE := doc/layout$(if $(filter 1200,$(GRADE)),,_$(GRADE)).png
readme-picture: $(BUILD)/final/$(DESIGN).gds
	convert $(BUILD)/final/$(DESIGN).png -resize 640x640 -colors 64 PNG8:$(README_PICTURE)

# Floorplan and scan targets on the placed design
# The outline is held to the fixed core and to the limits' goal at the frozen walker count.
CHECK_FLOORPLAN_DB ?= $(BUILD)/place/$(DESIGN).odb
check-floorplan: $(CHECK_FLOORPLAN_DB)
	@LAYOUT_DB=$< WALKERS=$(WALKERS) LIMITS_FILE=$(LIMITS_FILE) $(call run_layout,flow/check_floorplan.tcl,$(dir $<),check_floorplan)
	@grep -h "^check\|passed," $(dir $<)check_floorplan.log

# Spare cells: count, area and the farthest standard cell from a spare of each kind
# The kinds are read from the flow settings. The plan's figures are 1 to 2% of the standard-cell
# area and about 25 um from any cell to a spare of each kind.
SPARE_STAGE ?= final
SPARE_REACH ?= 25.0
SPARE_AREA_PCT ?= 1.0 2.0
SPARE_DEF ?= $(BUILD)/$(SPARE_STAGE)/$(DESIGN).def
SPARE_KINDS := $(shell sed -n '/^set spare_kinds {/,/^}/{/^ /p}' flow/settings.tcl | awk '{print $$1}')
SPARE_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SPARE_USED ?=
spare-report: $(SPARE_DEF)
	@python3 flow/spare_report.py --def $(SPARE_DEF) --lef $(SPARE_LEFS) --kinds "$(SPARE_KINDS)" --reach $(SPARE_REACH) \
		--area-min $(word 1,$(SPARE_AREA_PCT)) --area-max $(word 2,$(SPARE_AREA_PCT)) --picture $(dir $(SPARE_DEF))spares.png \
		$(if $(SPARE_USED),--used $(SPARE_USED))

# Spare report on spoiled copies of the layout, each of which it must fail: $(1) is the case, $(2) a
# piece of the failure that the case must give
define spare_bad_case
	@mkdir -p $(BUILD)/spare_bad_input/$(1)
	@sed -f tests/cases/$(1).sed $(SPARE_DEF) > $(BUILD)/spare_bad_input/$(1)/$(DESIGN).def
	@echo "spare-report-bad-input: $(1)"
	@if $(MAKE) --no-print-directory spare-report SPARE_DEF=$(BUILD)/spare_bad_input/$(1)/$(DESIGN).def > $(BUILD)/spare_bad_input/$(1)/report.log 2>&1; then \
		echo "spare-report-bad-input: FAIL, the report passed $(1)"; exit 1; fi
	@grep "FAIL [a-z]" $(BUILD)/spare_bad_input/$(1)/report.log | head -3
	@grep -q "$(2)" $(BUILD)/spare_bad_input/$(1)/report.log || \
		{ echo "spare-report-bad-input: FAIL, $(1) failed for another reason"; exit 1; }
endef

spare-report-bad-input: $(SPARE_DEF)
	$(call spare_bad_case,spares_west_dropped,over $(SPARE_REACH) um)
	$(call spare_bad_case,spares_revision_partner_dropped,bit 0 lacks its tie or its partner)
	@echo "spare-report-bad-input: passed, the report failed on each spoiled layout"

clean-layout:
	rm -rf $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/views
	rm -f $(STAMPS)/floorplan.sum $(STAMPS)/place.sum $(STAMPS)/cts.sum $(STAMPS)/route.sum $(STAMPS)/eco.sum $(STAMPS)/final.sum $(STAMPS)/views.sum

include mk/checks.mk
include mk/bench.mk
include mk/ci.mk
include mk/walker_proofs.mk
include mk/grid_study.mk

# Worst path of each group that the plan names, on a layout of the grade
# The placed layout is timed on estimated wires; name a routed one with SURVEY_STAGE=eco and its
# extracted wires are read. SURVEY_SDC times the layout against other functional constraints, such
# as the 1.4 GHz grade's on the 1.2 GHz layout, without changing the layout's own inputs.
SURVEY_STAGE ?= place
SURVEY_SDC ?= $(FUNC_SDC)
SURVEY_DIR ?= $(BUILD)/path_survey_$(SURVEY_STAGE)
.PHONY: path-survey
path-survey: $(BUILD)/$(SURVEY_STAGE)/$(DESIGN).odb
	@mkdir -p $(SURVEY_DIR)
	@LAYOUT_DB=$< SURVEY_SDC=$(SURVEY_SDC) $(if $(filter place,$(SURVEY_STAGE)),,LAYOUT_SPEF=$(BUILD)/$(SURVEY_STAGE)/$(DESIGN).spef) \
	$(call run_layout,flow/path_survey.tcl,$(SURVEY_DIR),path_survey)
	@grep -h "^path_survey" $(SURVEY_DIR)/path_survey.log
