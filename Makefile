SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD  := build
LEVELS := slice_group corner_turn xbar_top
STAMP  := scripts/stamp

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

# LEVELS
BLACKBOXES_xbar_top := slice_group corner_turn
MACROS_corner_turn  := fakeregfile_64x64

# A trial build reads a scratch copy of the RTL, as in RTL_DIR=/tmp/d12/rtl BUILD=/tmp/d12/build
RTL_DIR ?= rtl

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

.PHONY: all synth place clean FORCE
all: place

rtl_files = $(shell tclsh scripts/rtl_files.tcl $(1) "$(BLACKBOXES_$(1))" $(RTL_DIR))

# LEVEL RULES
define level_rules
RTL_FILES_$(1) := $$(call rtl_files,$(1))
LEVEL_FILES_$(1) = $$(wildcard flow/$(1)/setup.tcl) $$(FLOW_LIB) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $$(TOOL_FILES)
SYNTH_ENV_$(1) = LEVEL=$(1) TOP=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
  RTL_FILES="$$(RTL_FILES_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" MACROS="$(MACROS_$(1))" \
  RTL_DIR=$(RTL_DIR) SDC_FILE=constraints/$(1)_func.sdc
STAGE_ENV_$(1) = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) MACROS="$(MACROS_$(1))"

$(BUILD)/$(1)/1_synth.sha: FORCE
	@$(STAMP) $$@ $$(RTL_FILES_$(1)) constraints/$(1)_func.sdc flow/lib/kit.tcl $$(TOOL_FILES) \
	  -s "$$(BLACKBOXES_$(1)) $$(MACROS_$(1))"

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sha
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "synthesis of $(1)"
	$$(SYNTH_ENV_$(1)) $$(SYNTH_RUN) > $(BUILD)/$(1)/logs/1_synth.log 2>&1
	@grep -h "cells" $(BUILD)/$(1)/reports/synth_results.txt | head -3

$(BUILD)/$(1)/2_floorplan.sha: $(BUILD)/$(1)/1_synth.v FORCE
	@$(STAMP) $$@ $$< flow/stages/floorplan.tcl $$(wildcard flow/$(1)/floorplan.tcl) $$(LEVEL_FILES_$(1))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sha
	@echo "floorplan of $(1)"
	$$(STAGE_ENV_$(1)) $$(PNR_RUN) flow/stages/floorplan.tcl > $(BUILD)/$(1)/logs/2_floorplan.log 2>&1

$(BUILD)/$(1)/3_place.sha: $(BUILD)/$(1)/2_floorplan.odb FORCE
	@$(STAMP) $$@ $$< flow/stages/place.tcl $$(LEVEL_FILES_$(1))

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.sha
	@echo "placement of $(1)"
	$$(STAGE_ENV_$(1)) $$(PNR_RUN) flow/stages/place.tcl > $(BUILD)/$(1)/logs/3_place.log 2>&1
	@cat $(BUILD)/$(1)/reports/3_place_summary.txt

.PHONY: synth-$(1) floorplan-$(1) place-$(1) early-$(1) clean-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/3_place.odb

# A level with a layout flow is judged on its placed DEF, the others on the netlist.
EARLY_INPUT_$(1) := $$(if $$(wildcard flow/$(1)/setup.tcl),$(BUILD)/$(1)/3_place.def,$(BUILD)/$(1)/1_synth.v)
$(BUILD)/$(1)/3_place.def: $(BUILD)/$(1)/3_place.odb
early-$(1): $$(EARLY_INPUT_$(1))
	@test -f signoff/$(1).toml || { echo "signoff/$(1).toml is missing, so the early check cannot run"; exit 1; }
	signoff run signoff/$(1).toml --early $$<

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: $(addprefix synth-,$(LEVELS))
place: place-slice_group $(if $(wildcard flow/corner_turn/setup.tcl),place-corner_turn)

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
