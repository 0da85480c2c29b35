# Tools of the flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8
SYNTH_EFFORT ?= medium

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
TOOL_VERSIONS := $(SYNTH_VERSION) $(LAYOUT_VERSION)

# Layout tool settings that OpenROAD's commands do not cover, sourced by the placement stage
PRE_GLOBAL_PLACE_TCL ?= tools/hooks/place.tcl

# Bounds of laypnr's tree builder in ps: skew, with over half of the specification's 60 ps left to
# routing, and the slew aim at register clock pins
CTS_ARGS ?= -max_skew 25 -max_slew 60

# Evening out of the tree once the macro clocks hang on it, sourced by the clock tree stage
POST_CTS_TCL ?= tools/hooks/cts.tcl

export PLATFORM_DIR SYNTH_THREADS LAYOUT_THREADS SYNTH_EFFORT PRE_GLOBAL_PLACE_TCL CTS_ARGS POST_CTS_TCL

# Synthesis: $(1) is the output folder
define run_synthesis
	DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(1) WALKERS=$(WALKERS) MACROS="$(MACROS)" \
	RTL_FILES="$(RTL)" SYNTH_SDC=$(FUNC_SDC) \
	gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# Layout step: $(1) is the script, $(2) the output folder, $(3) the log's name
define run_layout
	DESIGN_TOP=$(DESIGN) STAGE_DIR=$(2) \
	laypnr -threads $(LAYOUT_THREADS) -no_splash -exit -log $(2)/$(3).log $(1) > /dev/null 2>&1 || { tail -30 $(2)/$(3).log; exit 1; }
endef

# Picture of a layout: $(1) is the DEF, $(2) the PNG
define run_picture
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(1) PICTURE=$(2) \
	openroad -no_splash -exit flow/picture.tcl > $(2:.png=.log) 2>&1 || { tail -20 $(2:.png=.log); exit 1; }
endef
