# Build of datolite_ptw

DESIGN := datolite_ptw
WALKERS ?= 9
MACROS := fakeram_256x64 fakeram7_128x64 fakeregfile_128x64

# Sources
RTL := rtl/ptw_pkg.sv $(filter-out rtl/ptw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
MODE_SDC := constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc
BUMP_MAP_FILE := flow/$(DESIGN).bumps

# Build folders
# The planned walker count builds in build/, any other count in a folder of its own with a bump map
# of its own die.
ifeq ($(WALKERS),9)
BUILD := build
BUMP_MAP := $(BUMP_MAP_FILE)
else
BUILD := build/walkers$(WALKERS)
BUMP_MAP := $(BUILD)/floorplan/bumps.map
endif
STAMPS := $(BUILD)/stamps

include tools/flow.mk

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/bumps.tcl flow/scan.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/timing.tcl flow/picture.tcl
export FUNC_SDC BUMP_MAP

.DEFAULT_GOAL := place
.PHONY: synth floorplan place bumps bump-sources ir-estimate check-floorplan clean-layout FORCE
FORCE:

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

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
	$(call stamp,$(BUILD)/synth/$(DESIGN).v $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) $(wildcard $(BUMP_MAP)) tools/flow.mk,$(LAYOUT_VERSION))

$(STAMPS)/place.sum: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$(STAMPS)/floorplan.sum $(MODE_SDC) $(PLACE_SCRIPTS) $(PRE_GLOBAL_PLACE_TCL) tools/flow.mk,$(LAYOUT_VERSION))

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
	@NETLIST=$(BUILD)/synth/$(DESIGN).v $(call run_layout,flow/floorplan.tcl,$(@D),floorplan)
	@grep -h "^floorplan:\|^macros:\|^pdn:\|^scan:" $(@D)/floorplan.log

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
	@MODE=func MODE_SDC=constraints/func.sdc LAYOUT_DB=$@ $(call run_layout,flow/timing.tcl,$(@D),timing_func)
	@MODE=mbist MODE_SDC=constraints/mbist.sdc LAYOUT_DB=$@ $(call run_layout,flow/timing.tcl,$(@D),timing_mbist)
	@MODE=shift MODE_SDC=constraints/shift.sdc LAYOUT_DB=$@ $(call run_layout,flow/timing.tcl,$(@D),timing_shift)
	@grep -h "^timing" $(@D)/timing_func.log $(@D)/timing_mbist.log $(@D)/timing_shift.log
	@$(call run_picture,$(@D)/$(DESIGN).def,$(@D)/$(DESIGN).png)

# Supply feed points under the bumps, for the sign-off configuration
bump-sources: $(BUILD)/place/$(DESIGN).odb
	@LAYOUT_DB=$< SOURCES_FILE=$(BUILD)/place/power_sources.toml $(call run_layout,flow/bump_sources.tcl,$(BUILD)/place,bump_sources)
	@echo "bump-sources: wrote $(BUILD)/place/power_sources.toml"

# Static drop estimate of each rail, fed at its bump pads
ir-estimate: $(BUILD)/place/$(DESIGN).odb
	@LAYOUT_DB=$< $(call run_layout,flow/ir_estimate.tcl,$(BUILD)/place,ir_estimate)
	@grep -h "^Net\|Total power\|Worstcase IR\|Percentage" $(BUILD)/place/ir_estimate.log

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	@LAYOUT_DB=$< $(call run_layout,flow/check_floorplan.tcl,$(BUILD)/place,check_floorplan)
	@grep -h "^check\|passed," $(BUILD)/place/check_floorplan.log

clean-layout:
	rm -rf $(BUILD)/floorplan $(BUILD)/place $(STAMPS)/floorplan.sum $(STAMPS)/place.sum

include mk/checks.mk
include mk/ci.mk
