SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD  := build
LEVELS := slice_group corner_turn xbar_top

# VARIANTS
# The north-south variant builds the same modules in levels of its own, with
# the suffix _ns on each build folder and sign-off configuration. The own
# checks judge one variant a run, the east-west one unless VARIANT=ns.
NS_LEVELS := $(addsuffix _ns,$(LEVELS))
$(foreach level,$(LEVELS),$(eval MODULE_$(level)_ns := $(level)))
module = $(or $(MODULE_$(1)),$(1))
VARIANT ?= ew
SUFFIX := $(if $(filter ns,$(VARIANT)),_ns)

# A level without constraints of its own reads its module's.
level_scripts = $(wildcard $(sort $(foreach name,$(2),flow/$(1)/$(name) flow/$(call module,$(1))/$(name))))
sdc_file = $(or $(wildcard constraints/$(1)_$(2).sdc),constraints/$(call module,$(1))_$(2).sdc)
STAMP  := scripts/stamp

include tools/tools.mk

# A step of make ci runs on the threads that the plan in section CI gives it,
# which no later setting changes.
ifdef CI_STEP_THREADS
override CI_THREADS := $(CI_STEP_THREADS)
override CI_SIGNOFF_THREADS := $(CI_STEP_THREADS)
override THREADS := $(CI_STEP_THREADS)
override EQUIV_THREADS := $(CI_STEP_THREADS)
override SIM_THREADS := $(CI_STEP_THREADS)
endif

export FLOW_HOME ?= /opt/orfs/flow

# LEVELS
BLACKBOXES_xbar_top := slice_group corner_turn
MACROS_corner_turn  := fakeregfile_64x64
BLACKBOXES_xbar_top_ns := $(BLACKBOXES_xbar_top)
MACROS_corner_turn_ns  := $(MACROS_corner_turn)

# A trial build reads a scratch copy of the RTL, as in RTL_DIR=/tmp/d12/rtl BUILD=/tmp/d12/build
RTL_DIR ?= rtl

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

.PHONY: all synth place clean FORCE
all: place

rtl_files = $(shell tclsh scripts/rtl_files.tcl $(call module,$(1)) "$(BLACKBOXES_$(1))" $(RTL_DIR))

# LEVEL RULES
define level_rules
RTL_FILES_$(1) := $$(call rtl_files,$(1))
LEVEL_FILES_$(1) = $$(wildcard $$(sort flow/$(1)/setup.tcl flow/$(call module,$(1))/setup.tcl)) $$(FLOW_LIB) \
  $(call sdc_file,$(1),func) $(call sdc_file,$(1),shift) $$(TOOL_FILES)
SYNTH_ENV_$(1) = LEVEL=$(1) TOP=$(call module,$(1)) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
  RTL_FILES="$$(RTL_FILES_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" MACROS="$(MACROS_$(1))" \
  RTL_DIR=$(RTL_DIR) SDC_FILE=$(call sdc_file,$(1),func)
STAGE_ENV_$(1) = LEVEL=$(1) MODULE=$(call module,$(1)) BUILD_DIR=$(BUILD)/$(1) MACROS="$(MACROS_$(1))"

ifndef PREBUILT
$(BUILD)/$(1)/1_synth.sha: FORCE
	@$(STAMP) $$@ $$(RTL_FILES_$(1)) $(call sdc_file,$(1),func) flow/lib/kit.tcl $$(TOOL_FILES) \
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
endif
early-$(1): $$(EARLY_INPUT_$(1))
	@test -f signoff/$(1).toml || { echo "signoff/$(1).toml is missing, so the early check cannot run"; exit 1; }
	signoff run signoff/$(1).toml --early $$<

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(foreach level,$(LEVELS) $(NS_LEVELS),$(eval $(call level_rules,$(level))))

synth: $(addprefix synth-,$(LEVELS))
place: place-slice_group $(if $(wildcard flow/corner_turn/setup.tcl),place-corner_turn)

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) $(NS_LEVELS))

# The corner turn spans the group column, so its outline follows the group's.
ifndef PREBUILT
$(BUILD)/corner_turn/2_floorplan.sha: $(BUILD)/slice_group/2_floorplan.odb
$(BUILD)/corner_turn_ns/2_floorplan.sha: $(BUILD)/slice_group_ns/2_floorplan.odb
endif

# CLOCK TREE, ROUTING AND FINAL
# The partitions go on from placement through the clock tree and routing to a
# filled layout with its GDS. The top reads the views of their final
# databases. ABSTRACT_STAGE=3_place gives a trial top from the placed ones.
HARDENED := slice_group corner_turn
HARDENED_NS := $(addsuffix _ns,$(HARDENED))
ABSTRACT_STAGE ?= 6_final
LATE_STAGE_FILES = flow/stages/layout.tcl $(wildcard tools/layout.tcl)
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

# GDS
# The register files have no layout of their own, so their cells stay empty.
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY_CELLS := fakeregfile.*

define layout_rules
$(BUILD)/$(1)/4_cts.sha: $(BUILD)/$(1)/3_place.odb FORCE
	@$(STAMP) $$@ $$< flow/stages/cts.tcl $(call level_scripts,$(1),clock.tcl) $$(LATE_STAGE_FILES) $$(LEVEL_FILES_$(1))

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.sha
	@echo "clock tree of $(1)"
	$$(STAGE_ENV_$(1)) $$(PNR_RUN) flow/stages/cts.tcl > $(BUILD)/$(1)/logs/4_cts.log 2>&1
	@cat $(BUILD)/$(1)/reports/4_cts_summary.txt

$(BUILD)/$(1)/5_route.sha: $(BUILD)/$(1)/4_cts.odb FORCE
	@$(STAMP) $$@ $$< flow/stages/route.tcl $$(LATE_STAGE_FILES) $$(LEVEL_FILES_$(1))

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_route.sha
	@echo "routing of $(1)"
	$$(STAGE_ENV_$(1)) $$(PNR_RUN) flow/stages/route.tcl > $(BUILD)/$(1)/logs/5_route.log 2>&1
	@cat $(BUILD)/$(1)/reports/5_route_summary.txt

# The post-route ECO repairs what extraction shows still violated, on the
# routed database, and saves the result as a stage of its own.
$(BUILD)/$(1)/5_eco.sha: $(BUILD)/$(1)/5_route.odb FORCE
	@$(STAMP) $$@ $$< flow/stages/eco.tcl $(call level_scripts,$(1),eco.tcl) $$(LATE_STAGE_FILES) $$(LEVEL_FILES_$(1))

$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/5_eco.sha
	@echo "post-route ECO of $(1)"
	$$(STAGE_ENV_$(1)) $$(PNR_RUN) flow/stages/eco.tcl > $(BUILD)/$(1)/logs/5_eco.log 2>&1
	@cat $(BUILD)/$(1)/reports/5_eco_summary.txt

$(BUILD)/$(1)/6_final.sha: $(BUILD)/$(1)/5_eco.odb FORCE
	@$(STAMP) $$@ $$< flow/stages/final.tcl $$(LATE_STAGE_FILES) $$(LEVEL_FILES_$(1))

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/6_final.sha
	@echo "final stage of $(1)"
	$$(STAGE_ENV_$(1)) $$(PNR_RUN) flow/stages/final.tcl > $(BUILD)/$(1)/logs/6_final.log 2>&1
	@cat $(BUILD)/$(1)/reports/6_final_summary.txt

$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final_SS.spef $(BUILD)/$(1)/6_final_FF.spef: \
  $(BUILD)/$(1)/6_final.odb

# The GDS is streamed again only when the final DEF or the views it reads
# change in content, so that a sign-off run stays on the file it judged.
$(BUILD)/$(1)/6_final_gds.sha: $(BUILD)/$(1)/6_final.odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/6_final.def -s "$$(KIT_LEFS) $$(KIT_GDS) $(MACROS_$(1)) $(GDS_EMPTY_CELLS)"

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final_gds.sha
	@echo "GDS of $(1)"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/6_final.lyt --reference-dir $(BUILD)/$(1) \
	  --lef-files $(KIT_LEFS) $(foreach macro,$(MACROS_$(1)),$(KIT_DIR)/lef/$(macro).lef)
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=$(call module,$(1)) -rd in_def=$(BUILD)/$(1)/6_final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/$(1)/6_final.lyt \
	  -rd out_file=$(BUILD)/$(1)/6_final.tmp.gds -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/6_final_gds.log 2>&1
	mv $(BUILD)/$(1)/6_final.tmp.gds $$@

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1) signoff-partial-$(1)
cts-$(1): $(BUILD)/$(1)/4_cts.odb
route-$(1): $(BUILD)/$(1)/5_route.odb
eco-$(1): $(BUILD)/$(1)/5_eco.odb
final-$(1): $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,SS FF TT,$(BUILD)/$(1)/abstract/$(1)_$(corner).lib)

# The sign-off checks that bear on the layout, one run at a time.
signoff-partial-$(1): $(BUILD)/$(1)/6_final.gds
	signoff run signoff/$(1).toml --only slack,electrical,clocks,placement,routing -j $(THREADS) \
	  --out $(BUILD)/signoff/$(1).partial
endef

ifndef PREBUILT
$(foreach level,$(HARDENED) $(HARDENED_NS),$(eval $(call layout_rules,$(level))))
endif

.PHONY: final final-ns
final: $(addprefix final-,$(HARDENED))
final-ns: $(addprefix final-,$(HARDENED_NS))

# ABSTRACTS AND TOP
# A hardened partition hands the top one LEF and one timing view per corner,
# each written in a session of its own from its placed database. A trial top
# can start from the partitions' floorplans with ABSTRACT_STAGE=2_floorplan.
ABSTRACT_STAGE ?= 3_place
ABSTRACT_CORNERS := SS FF TT
PARTITIONS_xbar_top := slice_group corner_turn
PARTITIONS_xbar_top_ns := $(addsuffix _ns,$(PARTITIONS_xbar_top))

define abstract_rules
ABSTRACT_$(1) := $(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,$(ABSTRACT_CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib)

ifeq ($(filter $(1),$(PREBUILT)),)
$(BUILD)/$(1)/abstract.sha: $(BUILD)/$(1)/$(ABSTRACT_STAGE).odb FORCE
	@$(STAMP) $$@ $$< flow/stages/abstract.tcl $$(LEVEL_FILES_$(1)) -s "$(ABSTRACT_STAGE)"

$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/abstract.sha
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "abstract of $(1)"
	$$(STAGE_ENV_$(1)) ABSTRACT_STAGE=$(ABSTRACT_STAGE) VIEW=lef $$(PNR_RUN) flow/stages/abstract.tcl \
	  > $(BUILD)/$(1)/logs/4_abstract_lef.log 2>&1

$(BUILD)/$(1)/abstract/$(1)_%.lib: $(BUILD)/$(1)/abstract.sha
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "timing view of $(1) at $$*"
	$$(STAGE_ENV_$(1)) ABSTRACT_STAGE=$(ABSTRACT_STAGE) VIEW=$$* $$(PNR_RUN) flow/stages/abstract.tcl \
	  > $(BUILD)/$(1)/logs/4_abstract_$$*.log 2>&1

.PHONY: abstract-$(1)
abstract-$(1): $$(ABSTRACT_$(1))
endif
endef

$(foreach partition,$(PARTITIONS_xbar_top) $(PARTITIONS_xbar_top_ns),$(eval $(call abstract_rules,$(partition))))

# The top reads the partitions' abstracts from its floorplan on. Placement
# and its repairs are timed on the views, so they are inputs of every stage.
# The flow gets the partitions' module names and finds their views in the
# build folders of its own variant.
define top_rules
STAGE_ENV_$(1) += PARTITIONS="$(HARDENED)"
LEVEL_FILES_$(1) += $$(foreach partition,$$(PARTITIONS_$(1)),$$(ABSTRACT_$$(partition)))
TOP_VIEWS_$(1) = $$(foreach partition,$$(PARTITIONS_$(1)),$$(ABSTRACT_$$(partition)))
TOP_STAGE_FILES_$(1) = $$(LATE_STAGE_FILES) $$(LEVEL_FILES_$(1)) $$(TOP_VIEWS_$(1))

ifndef PREBUILT
$(BUILD)/$(1)/2_floorplan.odb: $$(TOP_VIEWS_$(1))

# LAYOUT PICTURE
$(BUILD)/$(1)/3_place.png: $(BUILD)/$(1)/3_place.def flow/xbar_top/image.tcl
	@echo "picture of $(1)"
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD)/$(1) PARTITIONS="$$(PARTITIONS_$(1))" \
	  $$(OPENROAD) -threads $$(THREADS) -no_splash -exit flow/xbar_top/image.tcl > $(BUILD)/$(1)/logs/3_place_image.log 2>&1

.PHONY: image-$(1)
image-$(1): $(BUILD)/$(1)/3_place.png
place-$(1): image-$(1)

# TOP BACK END
# The top goes on from placement like a partition, on the partitions' views,
# which its clock tree is balanced to. Its own GDS leaves the partitions as
# empty cells, and scripts/merge_gds.py fills them from their own GDS.
$(BUILD)/$(1)/4_cts.sha: $(BUILD)/$(1)/3_place.odb FORCE
	@$$(STAMP) $$@ $$< flow/stages/cts.tcl $(call level_scripts,$(1),clock.tcl hold.tcl) $$(TOP_STAGE_FILES_$(1))

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.sha
	@echo "clock tree of $(1)"
	$$(STAGE_ENV_$(1)) $$(PNR_RUN) flow/stages/cts.tcl > $(BUILD)/$(1)/logs/4_cts.log 2>&1
	@grep -E "^(taps|leaf) at" $(BUILD)/$(1)/logs/4_cts.log
	@cat $(BUILD)/$(1)/reports/4_cts_summary.txt

$(BUILD)/$(1)/5_route.sha: $(BUILD)/$(1)/4_cts.odb FORCE
	@$$(STAMP) $$@ $$< flow/stages/route.tcl $(call level_scripts,$(1),hold.tcl) $$(TOP_STAGE_FILES_$(1))

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_route.sha
	@echo "routing of $(1)"
	$$(STAGE_ENV_$(1)) $$(PNR_RUN) flow/stages/route.tcl > $(BUILD)/$(1)/logs/5_route.log 2>&1
	@cat $(BUILD)/$(1)/reports/5_route_summary.txt

$(BUILD)/$(1)/5_eco.sha: $(BUILD)/$(1)/5_route.odb FORCE
	@$$(STAMP) $$@ $$< flow/stages/eco.tcl $(call level_scripts,$(1),eco.tcl) $$(TOP_STAGE_FILES_$(1))

$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/5_eco.sha
	@echo "post-route ECO of $(1)"
	$$(STAGE_ENV_$(1)) $$(PNR_RUN) flow/stages/eco.tcl > $(BUILD)/$(1)/logs/5_eco.log 2>&1
	@cat $(BUILD)/$(1)/reports/5_eco_summary.txt

$(BUILD)/$(1)/6_final.sha: $(BUILD)/$(1)/5_eco.odb FORCE
	@$$(STAMP) $$@ $$< flow/stages/final.tcl $$(TOP_STAGE_FILES_$(1))

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/6_final.sha
	@echo "final stage of $(1)"
	$$(STAGE_ENV_$(1)) $$(PNR_RUN) flow/stages/final.tcl > $(BUILD)/$(1)/logs/6_final.log 2>&1
	@cat $(BUILD)/$(1)/reports/6_final_summary.txt

$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final_SS.spef \
  $(BUILD)/$(1)/6_final_FF.spef: $(BUILD)/$(1)/6_final.odb

TOP_EMPTY_CELLS_$(1) := $$(GDS_EMPTY_CELLS)|$$(subst $$(eval) ,|,$$(HARDENED))
TOP_PARTITION_LEFS_$(1) := $$(foreach partition,$$(PARTITIONS_$(1)),$(BUILD)/$$(partition)/abstract/$$(partition).lef)

$(BUILD)/$(1)/6_final_gds.sha: $(BUILD)/$(1)/6_final.odb $$(TOP_VIEWS_$(1)) FORCE
	@$$(STAMP) $$@ $(BUILD)/$(1)/6_final.def $$(TOP_PARTITION_LEFS_$(1)) -s "$$(KIT_LEFS) $$(KIT_GDS) $$(TOP_EMPTY_CELLS_$(1))"

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final_gds.sha
	@echo "GDS of $(1)"
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/6_final.lyt --reference-dir $(BUILD)/$(1) --lef-files $$(KIT_LEFS) $$(TOP_PARTITION_LEFS_$(1))
	GDS_ALLOW_EMPTY='$$(TOP_EMPTY_CELLS_$(1))' $$(KLAYOUT) -zz -rd design_name=xbar_top \
	  -rd in_def=$(BUILD)/$(1)/6_final.def -rd in_files="$$(KIT_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(BUILD)/$(1)/6_final.lyt -rd out_file=$(BUILD)/$(1)/6_final.tmp.gds \
	  -r $$(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/6_final_gds.log 2>&1
	mv $(BUILD)/$(1)/6_final.tmp.gds $$@

# The whole block: the top with the partitions' layouts in place
$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.gds scripts/merge_gds.py \
  $$(foreach partition,$$(PARTITIONS_$(1)),$(BUILD)/$$(partition)/6_final.gds)
	@echo "merged GDS of $(1)"
	$$(PYTHON_EXE) scripts/merge_gds.py --top $$< --out $$@.tmp --allow-empty '$$(GDS_EMPTY_CELLS)' \
	  $$(foreach partition,$$(PARTITIONS_$(1)),$(BUILD)/$$(partition)/6_final.gds) \
	  | tee $(BUILD)/$(1)/logs/merge_gds.log
	mv $$@.tmp $$@

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) signoff-partial-$(1)
cts-$(1): $(BUILD)/$(1)/4_cts.odb
route-$(1): $(BUILD)/$(1)/5_route.odb
eco-$(1): $(BUILD)/$(1)/5_eco.odb
final-$(1): $(BUILD)/$(1)/6_final.gds
gds-$(1): $(BUILD)/$(1)/$(1).gds

signoff-partial-$(1): $(BUILD)/$(1)/6_final.gds
	signoff run signoff/$(1).toml --only slack,electrical,clocks,placement,routing -j $$(THREADS) \
	  --out $(BUILD)/signoff/$(1).partial
endif
endef

OPENROAD ?= openroad
$(foreach top,xbar_top xbar_top_ns,$(eval $(call top_rules,$(top))))

# FLAT TIMING
# Both levels at once, each partition copy with its own parasitics. Every path
# between registers of two levels is listed in WORK_DIR with its branches.
FLAT_STAGE ?= 6_final
FLAT_DIR := $(BUILD)/xbar_top$(SUFFIX)/flat_timing
FLAT_INPUTS = $(foreach level,$(LEVELS),$(BUILD)/$(level)$(SUFFIX)/$(FLAT_STAGE).v \
  $(BUILD)/$(level)$(SUFFIX)/$(FLAT_STAGE)_SS.spef $(BUILD)/$(level)$(SUFFIX)/$(FLAT_STAGE)_FF.spef)
flat_timing = BUILD=$(1) SUFFIX=$(SUFFIX) STAGE=$(FLAT_STAGE) WORK_DIR=$(2) LEVELS="$(LEVELS)" MODES="$(3)" \
  MACROS="$(CLOCK_MACROS)" $(let THREADS,4,$(PNR_RUN)) scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-selftest
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR) $(BUILD)/xbar_top$(SUFFIX)/reports
	@status=0; $(call flat_timing,$(BUILD),$(FLAT_DIR),func shift) > $(FLAT_DIR)/flat_timing.log 2>&1 || status=$$?; \
	  grep -E '^(pass|FAIL) |^[0-9]+ passed' $(FLAT_DIR)/flat_timing.log | tee $(BUILD)/xbar_top$(SUFFIX)/reports/flat_timing.txt; \
	  test $$status -eq 0

# A copy of the final files in which one slot net of group 0 has 10,000 times
# its resistance must fail, with every line of the list in tests/cases.
flat-timing-selftest: $(FLAT_INPUTS)
	@rm -rf $(FLAT_DIR)/selftest
	tclsh tests/cases/flat_slow_slot_net.tcl $(BUILD) $(FLAT_DIR)/selftest "$(LEVELS)" $(FLAT_STAGE)
	@if $(call flat_timing,$(FLAT_DIR)/selftest,$(FLAT_DIR)/selftest/work,func) \
	    > $(FLAT_DIR)/selftest/flat_timing.log 2>&1; then \
	  echo "flat-timing-selftest: the slowed slot net passed"; \
	  exit 1; \
	fi
	@while read -r pattern; do \
	  grep -qE -- "$$pattern" $(FLAT_DIR)/selftest/flat_timing.log \
	    || { echo "flat-timing-selftest: no line matches '$$pattern'"; \
	         grep -E '^(pass|FAIL) ' $(FLAT_DIR)/selftest/flat_timing.log; exit 1; }; \
	done < tests/cases/flat_slow_slot_net.expected
	@echo "flat-timing-selftest: the slowed slot net failed as expected"

# CHECKS AND CI
# CI places the partitions and proves and checks their placed netlists and
# DEFs. The top is judged on its synthesized netlist until CI places it.
CI_PLACED := slice_group corner_turn slice_group_ns
CI_THREADS := 4
CI_SIGNOFF_THREADS := 8
CI_STEP_TIMEOUT := 3600
OPENROAD ?= openroad

CHECK_NETLIST = $(if $(filter $(1),$(CI_PLACED)),$(BUILD)/$(1)/3_place.v,$(BUILD)/$(1)/1_synth.v)
CHECK_EARLY_INPUT = $(if $(filter $(1),$(CI_PLACED)),$(BUILD)/$(1)/3_place.def,$(BUILD)/$(1)/1_synth.v)
suffix_of = $(patsubst $(call module,$(1))%,%,$(1))
CHECK_FLOORPLAN = LEVEL=$(1) MODULE=$(call module,$(1)) BUILD_DIR=$(BUILD)/$(1) MACROS="$(MACROS_$(1))" \
  ABSTRACT_LEFS="$(foreach box,$(BLACKBOXES_$(1)),$(BUILD)/$(box)$(call suffix_of,$(1))/abstract/$(box)$(call suffix_of,$(1)).lef)" \
  $(OPENROAD) -no_init -no_splash -exit -threads $(CI_THREADS) scripts/check_floorplan.tcl

include tools/equiv.mk

# FUNCTION RUNS
# Sign-off builds a run's benches one after another on fewer than five
# threads, and each build takes minutes. The bench, coverage and mutant
# checks therefore run as three runs of their own, which can go side by side.
# $(call function_run,CONFIGURATION,PART,OUT)
FUNCTION_CHECKS_bench := lock,design,bench
FUNCTION_CHECKS_coverage := coverage
FUNCTION_CHECKS_mutants := mutants
function_run = signoff run $(1) --only $(FUNCTION_CHECKS_$(2)) -j $(CI_SIGNOFF_THREADS) --out $(3).$(2)

define check_rules
FLOORPLAN_STAGE_$(1) ?= 3_place
$(BUILD)/$(1)/3_place.v: $(BUILD)/$(1)/3_place.odb

.PHONY: check-floorplan-$(1) ci-function-$(1) ci-bench-$(1) ci-coverage-$(1) ci-mutants-$(1) ci-early-$(1)
check-floorplan-$(1): $(BUILD)/$(1)/$$(FLOORPLAN_STAGE_$(1)).def
	@mkdir -p $(BUILD)/$(1)/reports
	DEF_FILE=$$< $$(call CHECK_FLOORPLAN,$(1)) 2>&1 | tee $(BUILD)/$(1)/reports/check_floorplan.txt \
	  | grep -E '^(pass|FAIL) |^[0-9]+ passed'

ci-function-$(1): ci-bench-$(1) ci-coverage-$(1) ci-mutants-$(1)

ci-bench-$(1) ci-coverage-$(1) ci-mutants-$(1): ci-%-$(1):
	$$(call function_run,signoff/$(1).toml,$$*,$(BUILD)/ci/$(1))

ci-early-$(1): $$(call CHECK_EARLY_INPUT,$(1))
	signoff run signoff/$(1).toml --early $$< -j $(CI_THREADS) --out $(BUILD)/ci/$(1).early
endef

$(foreach level,$(LEVELS) $(NS_LEVELS),$(eval $(call check_rules,$(level))))

# The own checks of the north-south variant by their level's name, as CI
# and sign-off call them
$(foreach level,$(LEVELS),$(eval check-scan-$(level)_ns: ; $$(MAKE) --no-print-directory VARIANT=ns check-scan-$(level)))
.PHONY: $(foreach level,$(LEVELS),check-scan-$(level)_ns)

# PIN ORDER
# doc/pin_order.rst is written from the placed DEF of every level and
# committed, and the floorplan check holds each layout to it.
PIN_STAGE ?= 3_place

.PHONY: pin-order
pin-order: $(foreach level,$(LEVELS) $(NS_LEVELS),$(BUILD)/$(level)/$(PIN_STAGE).def)
	BUILD=$(BUILD) STAGE=$(PIN_STAGE) OUTPUT=doc/pin_order.rst LEVELS="$(LEVELS) $(NS_LEVELS)" \
	  $(foreach level,$(LEVELS) $(NS_LEVELS),MACROS_$(level)="$(MACROS_$(level))" BLACKBOXES_$(level)="$(BLACKBOXES_$(level))") \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(CI_THREADS) scripts/pin_order.tcl 2>&1 | grep -v '^\[INFO'

# A copy of the placed DEF and settings with known faults must fail, with every
# line of its list in tests/cases.
define floorplan_selftest_rules
.PHONY: check-floorplan-selftest-$(1)
check-floorplan-selftest-$(1): $(BUILD)/$(1)/3_place.def
	tclsh tests/cases/floorplan_faults.tcl $(1) $(BUILD)/$(1) $(BUILD)/$(1)/selftest
	@if DEF_FILE=$(BUILD)/$(1)/selftest/3_place.def SETTINGS=$(BUILD)/$(1)/selftest/setup.tcl \
	    $$(call CHECK_FLOORPLAN,$(1)) > $(BUILD)/$(1)/selftest/check_floorplan.txt 2>&1; then \
	  echo "check-floorplan-selftest: $(1) with known faults passed"; \
	  exit 1; \
	fi
	@while read -r expected; do \
	  grep -qF -- "$$$$expected" $(BUILD)/$(1)/selftest/check_floorplan.txt \
	    || { echo "check-floorplan-selftest: $(1) lacks the line '$$$$expected'"; exit 1; }; \
	done < tests/cases/floorplan_$(1).expected
	@echo "check-floorplan-selftest: $(1) failed as expected"
endef

$(foreach level,$(CI_PLACED),$(eval $(call floorplan_selftest_rules,$(level))))

.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(addprefix check-floorplan-selftest-,$(CI_PLACED))

# A floorplan without supply connection rules and with one supply pin cut must
# stop placement.
.PHONY: place-selftest
place-selftest: $(BUILD)/slice_group/2_floorplan.odb
	@mkdir -p $(BUILD)/slice_group/selftest/logs
	SOURCE_DB=$< TARGET_DB=$(BUILD)/slice_group/selftest/2_floorplan.odb $(PNR_RUN) tests/cases/supply_pin_cut.tcl \
	  > $(BUILD)/slice_group/selftest/logs/supply_pin_cut.log 2>&1
	@if LEVEL=slice_group BUILD_DIR=$(BUILD)/slice_group/selftest MACROS= $(PNR_RUN) flow/stages/place.tcl \
	    > $(BUILD)/slice_group/selftest/logs/3_place.log 2>&1; then \
	  echo "place-selftest: placement passed a cell with a cut supply pin"; \
	  exit 1; \
	fi
	@grep -qF "has its supply pin VDD on no net" $(BUILD)/slice_group/selftest/logs/3_place.log \
	  || { echo "place-selftest: placement stopped for another reason"; tail -3 $(BUILD)/slice_group/selftest/logs/3_place.log; exit 1; }
	@echo "place-selftest: placement stopped on the cut supply pin"

# The placed group must pass the spare check, and the same layout with one
# spare gate removed must fail it.
SPARE_SELFTEST_LOGS := $(BUILD)/slice_group/selftest/logs

.PHONY: check-spares-selftest
check-spares-selftest: $(BUILD)/slice_group/3_place.odb
	@mkdir -p $(SPARE_SELFTEST_LOGS)
	@$(STAGE_ENV_slice_group) $(PNR_RUN) tests/cases/spare_removed.tcl > $(SPARE_SELFTEST_LOGS)/spares_intact.log 2>&1 \
	  || { echo "check-spares-selftest: the placed group failed the spare check"; tail -3 $(SPARE_SELFTEST_LOGS)/spares_intact.log; exit 1; }
	@if $(STAGE_ENV_slice_group) REMOVED_SPARE=spare_0_0_nand $(PNR_RUN) tests/cases/spare_removed.tcl \
	    > $(SPARE_SELFTEST_LOGS)/spare_removed.log 2>&1; then \
	  echo "check-spares-selftest: the group without spare_0_0_nand passed"; \
	  exit 1; \
	fi
	@grep -qF "spare check: spare_0_0_nand (NAND2x1_ASAP7_75t_L) is missing" $(SPARE_SELFTEST_LOGS)/spare_removed.log \
	  || { echo "check-spares-selftest: the group without spare_0_0_nand failed for another reason"; \
	       tail -3 $(SPARE_SELFTEST_LOGS)/spare_removed.log; exit 1; }
	@echo "check-spares-selftest: the placed group passed, and without spare_0_0_nand it failed as expected"

# CI
# The steps run side by side on CI_CORES threads, each as a make run of its own
# target on the threads of the plan below. A step starts once the steps it
# needs have passed, in the order of the list, and is skipped if one of them
# failed. The others run on, so that one run lists every failure.
# scripts/ci_schedule prints the log of each step as it ends, then the times of
# all steps and the summary.
CI_CORES := 15
CI_LOG_DIR := $(BUILD)/ci/steps

CI_STEPS := ci-tools ci-lock \
  $(addprefix ci-coverage-,$(LEVELS)) \
  ci-mutants-xbar_top ci-mutants-slice_group ci-mutants-corner_turn \
  $(addprefix ci-bench-,$(LEVELS)) \
  $(foreach level,$(CI_PLACED),synth-$(level) place-$(level)) synth-xbar_top synth-corner_turn_ns synth-xbar_top_ns \
  $(addprefix ci-early-,$(LEVELS) $(NS_LEVELS)) \
  place-selftest check-spares-selftest $(addprefix equiv-,$(LEVELS) slice_group_ns) equiv-selftest \
  check-floorplan-selftest $(addprefix check-floorplan-,$(CI_PLACED)) \
  check-scan-selftest $(addprefix check-scan-,$(CI_PLACED)) check-four-state-selftest \
  check-gate-activity check-gate-activity-selftest check-part-reset check-part-reset-selftest check-leakage-selftest \
  ci-port-edge check-port-edge-selftest

# THREAD PLAN
# A coverage run spends most of its time compiling one file of the testbench,
# so it gets one thread. The top's mutant run repeats the bench's runs for
# each of about 50 mutants and gets three. On 15 threads the coverage and mutant runs start at once, and the
# bench runs, synthesis and layout steps take the threads of the first runs
# to end.
CI_THREADS_ci-mutants-xbar_top := 3
ci_threads = $(or $(CI_THREADS_$(1)),1)

# STEP NEEDS
# A level's checks read the last netlist or DEF that CI builds of it. The
# corner turn's floorplan follows the group's outline, so its placement waits
# for the group's.
ci_last_stage = $(if $(filter $(1),$(CI_PLACED)),place-$(1),synth-$(1))

$(foreach step,$(filter-out ci-tools,$(CI_STEPS)),$(eval CI_NEEDS_$(step) := ci-tools))
$(foreach level,$(CI_PLACED),$(eval CI_NEEDS_place-$(level) += synth-$(level)))
$(foreach level,$(LEVELS) $(NS_LEVELS),$(foreach check,equiv ci-early, \
  $(eval CI_NEEDS_$(check)-$(level) += $(call ci_last_stage,$(level)))))
$(foreach level,$(CI_PLACED),$(foreach check,check-floorplan check-scan, \
  $(eval CI_NEEDS_$(check)-$(level) += place-$(level))))
CI_NEEDS_place-corner_turn += place-slice_group
CI_NEEDS_place-selftest += place-slice_group
CI_NEEDS_check-spares-selftest += place-slice_group
CI_NEEDS_equiv-selftest += place-slice_group
CI_NEEDS_check-scan-selftest += place-slice_group
CI_NEEDS_check-floorplan-selftest += $(addprefix place-,$(CI_PLACED))
CI_NEEDS_check-part-reset += place-slice_group
CI_NEEDS_check-leakage-selftest += place-slice_group
CI_NEEDS_ci-port-edge += $(call ci_last_stage,xbar_top)

include tools/installed.mk

.PHONY: ci ci-tools ci-lock
ci-tools: tools-installed
	@for tool in $(OPENROAD) signoff tclsh; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not on the PATH, and only the machine image provides it"; exit 1; }; \
	done

ci-lock:
	signoff lock

ci:
	@rm -rf $(CI_LOG_DIR)
	@mkdir -p $(CI_LOG_DIR)
	@printf '%s\n' $(foreach step,$(CI_STEPS),"$(strip $(step) $(call ci_threads,$(step)) $(CI_NEEDS_$(step)))") \
	  > $(CI_LOG_DIR)/steps.txt
	@scripts/ci_schedule $(CI_LOG_DIR) $(CI_CORES) $(CI_STEP_TIMEOUT) $(MAKE) --no-print-directory

# OWN CHECKS
# The scan flush, the four-state run, the targets that sign-off does not bound
# and the clock tree targets. Each prints one line per item and a count, and
# each has a selftest that passes only when the check fails on a known fault
# from tests/cases. The simulator's command lines come from tools/sim.mk.
-include tools/sim.mk

CHECK_STAGE ?= 3_place
CLOCK_STAGE ?= 4_cts
CELL_MODELS := $(BUILD)/checks/cell_models.v
MACRO_MODELS := tb/fakeregfile_64x64.v
DESIGN_FILE_slice_group := designs/slice_group.json
DESIGN_FILE_corner_turn := designs/corner_turn.json
DESIGN_FILE_xbar_top := design.json

SIM_READY = test -n '$(call sim_run,top,list)' \
  || { echo "FAIL simulator: no command line, tools/sim.mk is missing"; echo "0 passed, 1 failed"; exit 1; }

# Steps of make ci side by side may each write the models, so each writer
# moves its own copy into place.
$(CELL_MODELS): scripts/scan_cell_models.tcl flow/lib/kit.tcl
	@mkdir -p $(dir $@)
	tclsh scripts/scan_cell_models.tcl $@.$$$$.tmp && mv $@.$$$$.tmp $@

# SCAN FLUSH
# $(call scan_flush,LEVEL,BUILD FOLDER,WORK FOLDER)
SCAN_FLUSH_ENV = LEVEL=$(1) BUILD=$(2) SUFFIX=$(SUFFIX) STAGE=$(CHECK_STAGE) WORK_DIR=$(3) RTL_DIR=$(RTL_DIR) \
  BLACKBOXES="$(BLACKBOXES_$(1))" DESIGN_FILE=$(DESIGN_FILE_$(1)) MACRO_MODELS="$(MACRO_MODELS)" CELL_MODELS=$(CELL_MODELS)
scan_flush = $(SIM_READY) && $(SCAN_FLUSH_ENV) tclsh scripts/scan_flush.tcl prepare && \
  { status=0; $(call sim_gate_run,scan_flush_tb,$(3)/files.f) > $(3)/simulation.log 2>&1 || status=$$?; \
    $(SCAN_FLUSH_ENV) tclsh scripts/scan_flush.tcl judge $(3)/simulation.log $$status; }

define scan_rules
.PHONY: check-scan-$(1)
check-scan-$(1): $(CELL_MODELS) $(foreach level,$(1) $(BLACKBOXES_$(1)),$(BUILD)/$(level)$(SUFFIX)/$(CHECK_STAGE).v)
	@mkdir -p $(BUILD)/$(1)$(SUFFIX)/reports
	@{ $$(call scan_flush,$(1),$(BUILD),$(BUILD)/$(1)$(SUFFIX)/scan_flush); } | tee $(BUILD)/$(1)$(SUFFIX)/reports/check_scan.txt
endef

$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# Each line of the fault list names a fault, the chain it hits and the line
# that the check must print for it.
SCAN_SELFTEST_DIR := $(BUILD)/slice_group$(SUFFIX)/scan_flush_selftest

.PHONY: check-scan-selftest
check-scan-selftest: $(CELL_MODELS) $(BUILD)/slice_group$(SUFFIX)/$(CHECK_STAGE).v
	@while read -r fault chain pattern; do \
	  directory=$(SCAN_SELFTEST_DIR)/$$fault; \
	  rm -rf $$directory; \
	  tclsh tests/cases/scan_faults.tcl $$fault $(BUILD)/slice_group $$directory/slice_group $(CHECK_STAGE) $$chain; \
	  if { $(call scan_flush,slice_group,$$directory,$$directory/work); } > $$directory/check_scan.txt 2>&1; then \
	    echo "check-scan-selftest: the netlist with the $$fault fault passed"; \
	    exit 1; \
	  fi; \
	  grep -qE -- "$$pattern" $$directory/check_scan.txt \
	    || { echo "check-scan-selftest: the $$fault fault failed for another reason"; cat $$directory/check_scan.txt; exit 1; }; \
	  echo "check-scan-selftest: the $$fault fault failed as expected"; \
	done < tests/cases/scan_flush_faults.txt

# FOUR-STATE RUN
# The RTL and the netlists of CHECK_STAGE, the top with both partitions.
FOUR_STATE_DIR := $(BUILD)/xbar_top$(SUFFIX)/four_state
FOUR_STATE_ENV = WORK_DIR=$(1) RTL_DIR=$(2) STAGE=$(3) SUFFIX=$(SUFFIX) CELL_MODELS=$(CELL_MODELS) MACRO_MODELS="$(MACRO_MODELS)" \
  BUILD=$(BUILD) LEVELS="$(LEVELS)"

.PHONY: check-four-state
check-four-state: $(CELL_MODELS) $(foreach level,$(LEVELS),$(BUILD)/$(level)$(SUFFIX)/$(CHECK_STAGE).v)
	@mkdir -p $(FOUR_STATE_DIR) $(BUILD)/xbar_top$(SUFFIX)/reports
	@{ $(SIM_READY) && $(call FOUR_STATE_ENV,$(FOUR_STATE_DIR),$(RTL_DIR),$(CHECK_STAGE)) tclsh scripts/check_four_state.tcl files && \
	  { rtl=0; $(call sim_run,four_state_tb,$(FOUR_STATE_DIR)/rtl.f) > $(FOUR_STATE_DIR)/rtl.log 2>&1 || rtl=$$?; \
	    gates=0; $(call sim_gate_run,four_state_tb,$(FOUR_STATE_DIR)/$(CHECK_STAGE).f) > $(FOUR_STATE_DIR)/$(CHECK_STAGE).log 2>&1 || gates=$$?; \
	    WORK_DIR=$(FOUR_STATE_DIR) tclsh scripts/check_four_state.tcl judge rtl $(FOUR_STATE_DIR)/rtl.log $$rtl \
	      $(CHECK_STAGE) $(FOUR_STATE_DIR)/$(CHECK_STAGE).log $$gates; }; } | tee $(BUILD)/xbar_top$(SUFFIX)/reports/check_four_state.txt

# A scratch copy of the RTL whose stream flags lose their reset must fail.
FOUR_STATE_SELFTEST_DIR := $(FOUR_STATE_DIR)/selftest

.PHONY: check-four-state-selftest
check-four-state-selftest: $(CELL_MODELS)
	@rm -rf $(FOUR_STATE_SELFTEST_DIR)
	@mkdir -p $(FOUR_STATE_SELFTEST_DIR)
	@cp -r $(RTL_DIR) $(FOUR_STATE_SELFTEST_DIR)/rtl
	patch -s -d $(FOUR_STATE_SELFTEST_DIR)/rtl -p1 < tests/cases/four_state_valid_reset.patch
	@if { $(SIM_READY) && \
	    $(call FOUR_STATE_ENV,$(FOUR_STATE_SELFTEST_DIR),$(FOUR_STATE_SELFTEST_DIR)/rtl,) tclsh scripts/check_four_state.tcl files && \
	    { status=0; $(call sim_run,four_state_tb,$(FOUR_STATE_SELFTEST_DIR)/rtl.f) > $(FOUR_STATE_SELFTEST_DIR)/rtl.log 2>&1 || status=$$?; \
	      WORK_DIR=$(FOUR_STATE_SELFTEST_DIR) tclsh scripts/check_four_state.tcl judge rtl $(FOUR_STATE_SELFTEST_DIR)/rtl.log $$status; }; \
	  } > $(FOUR_STATE_SELFTEST_DIR)/check_four_state.txt 2>&1; then \
	  echo "check-four-state-selftest: the RTL without the valid reset passed"; \
	  exit 1; \
	fi
	@while read -r pattern; do \
	  grep -qE -- "$$pattern" $(FOUR_STATE_SELFTEST_DIR)/check_four_state.txt \
	    || { echo "check-four-state-selftest: no line matches '$$pattern'"; cat $(FOUR_STATE_SELFTEST_DIR)/check_four_state.txt; exit 1; }; \
	done < tests/cases/four_state_valid_reset.expected
	@echo "check-four-state-selftest: the RTL without the valid reset failed as expected"

# CLOCK GATE CHECKS
# The edges that each clock gate of the groups passes in the workload run on
# the RTL, against the edges that its enable allows.
GATE_ACTIVITY_DIR := $(BUILD)/xbar_top$(SUFFIX)/gate_activity
GATE_ACTIVITY_ENV = WORK_DIR=$(1) RTL_DIR=$(2) DESIGN_FILE=design.json CELL_MODELS=$(CELL_MODELS) \
  MACRO_MODELS="$(MACRO_MODELS)"

# $(call gate_activity,WORK FOLDER,RTL FOLDER)
gate_activity = $(SIM_READY) && $(call GATE_ACTIVITY_ENV,$(1),$(2)) tclsh scripts/check_gate_activity.tcl files && \
  { status=0; $(call sim_run,$$(cat $(1)/workload.top),$(1)/workload.f) $$(cat $(1)/workload.plusargs) \
      > $(1)/workload.log 2>&1 || status=$$?; \
    $(call GATE_ACTIVITY_ENV,$(1),$(2)) tclsh scripts/check_gate_activity.tcl judge $(1)/workload.log $$status; }

.PHONY: check-gate-activity
check-gate-activity: $(CELL_MODELS)
	@mkdir -p $(GATE_ACTIVITY_DIR) $(BUILD)/xbar_top$(SUFFIX)/reports
	@{ $(call gate_activity,$(GATE_ACTIVITY_DIR),$(RTL_DIR)); } | tee $(BUILD)/xbar_top$(SUFFIX)/reports/check_gate_activity.txt

# Scratch copies of the RTL with one part gate and with the select gate held
# open, with the select gate's load flag reset to 1, and with the part gates'
# reset term inverted must each fail with the lines of their list. The last
# two are mutants that the bench cannot see.
GATE_ACTIVITY_FAULTS := gate_activity_part_open gate_activity_select_open gate_activity_select_reset \
  gate_activity_part_reset_inverted

.PHONY: check-gate-activity-selftest
check-gate-activity-selftest: $(CELL_MODELS)
	@for fault in $(GATE_ACTIVITY_FAULTS); do \
	  directory=$(GATE_ACTIVITY_DIR)/selftest/$$fault; \
	  rm -rf $$directory; \
	  mkdir -p $$directory; \
	  cp -r $(RTL_DIR) $$directory/rtl; \
	  patch -s -d $$directory/rtl -p1 < tests/cases/$$fault.patch; \
	  if { $(call gate_activity,$$directory,$$directory/rtl); } > $$directory/check_gate_activity.txt 2>&1; then \
	    echo "check-gate-activity-selftest: the RTL with the $$fault fault passed"; \
	    exit 1; \
	  fi; \
	  while read -r pattern; do \
	    grep -qE -- "$$pattern" $$directory/check_gate_activity.txt \
	      || { echo "check-gate-activity-selftest: no line matches '$$pattern'"; cat $$directory/check_gate_activity.txt; exit 1; }; \
	  done < tests/cases/$$fault.expected; \
	  echo "check-gate-activity-selftest: the RTL with the $$fault fault failed as expected"; \
	done

# The group netlist of CHECK_STAGE from random and from all-ones flop states
# through reset, a map swap and a reset in mid-traffic.
PART_RESET_DIR := $(BUILD)/slice_group$(SUFFIX)/part_reset
PART_RESET_ENV = WORK_DIR=$(1) BUILD=$(2) STAGE=$(3) SUFFIX=$(SUFFIX) CELL_MODELS=$(CELL_MODELS)

# $(call part_reset,WORK FOLDER,BUILD FOLDER,STAGE)
part_reset = $(SIM_READY) && $(call PART_RESET_ENV,$(1),$(2),$(3)) tclsh scripts/check_part_reset.tcl files && \
  { status=0; $(call sim_gate_run,part_reset_tb,$(1)/files.f) > $(1)/simulation.log 2>&1 || status=$$?; \
    $(call PART_RESET_ENV,$(1),$(2),$(3)) tclsh scripts/check_part_reset.tcl judge $(1)/simulation.log $$status; }

.PHONY: check-part-reset
check-part-reset: $(CELL_MODELS) $(BUILD)/slice_group$(SUFFIX)/$(CHECK_STAGE).v
	@mkdir -p $(PART_RESET_DIR) $(BUILD)/slice_group$(SUFFIX)/reports
	@{ $(call part_reset,$(PART_RESET_DIR),$(BUILD),$(CHECK_STAGE)); } | tee $(BUILD)/slice_group$(SUFFIX)/reports/check_part_reset.txt

# A scratch copy of the RTL whose part gates stay shut in reset, synthesized
# and placed in a scratch build, must fail with the lines of the list.
PART_RESET_SELFTEST_DIR := $(PART_RESET_DIR)/selftest

.PHONY: check-part-reset-selftest
check-part-reset-selftest: $(CELL_MODELS)
	@rm -rf $(PART_RESET_SELFTEST_DIR)
	@mkdir -p $(PART_RESET_SELFTEST_DIR)/work
	@cp -r $(RTL_DIR) $(PART_RESET_SELFTEST_DIR)/rtl
	patch -s -d $(PART_RESET_SELFTEST_DIR)/rtl -p1 < tests/cases/part_reset_gate.patch
	$(MAKE) --no-print-directory BUILD=$(PART_RESET_SELFTEST_DIR)/build RTL_DIR=$(PART_RESET_SELFTEST_DIR)/rtl \
	  place-slice_group > $(PART_RESET_SELFTEST_DIR)/build.log 2>&1 \
	  || { echo "check-part-reset-selftest: the scratch build failed, see $(PART_RESET_SELFTEST_DIR)/build.log"; exit 1; }
	@if { $(call part_reset,$(PART_RESET_SELFTEST_DIR)/work,$(PART_RESET_SELFTEST_DIR)/build,3_place); } \
	    > $(PART_RESET_SELFTEST_DIR)/check_part_reset.txt 2>&1; then \
	  echo "check-part-reset-selftest: the netlist whose part gates stay shut in reset passed"; \
	  exit 1; \
	fi
	@while read -r pattern; do \
	  grep -qE -- "$$pattern" $(PART_RESET_SELFTEST_DIR)/check_part_reset.txt \
	    || { echo "check-part-reset-selftest: no line matches '$$pattern'"; cat $(PART_RESET_SELFTEST_DIR)/check_part_reset.txt; exit 1; }; \
	done < tests/cases/part_reset_gate.expected
	@echo "check-part-reset-selftest: the netlist whose part gates stay shut in reset failed as expected"

# REGISTER PORT AT A RESET EDGE
# The top's netlist of PORT_EDGE_STAGE runs with reg_rst_n falling through
# unknown just before the edge that accepts a write and the edge that
# completes a read. The partitions hold no part of the register port, so
# they run as RTL. Where the request may be 1 after such an edge the held
# access must be one access as a whole, and where reg_ack may be 1 reg_rdata
# must be known.
PORT_EDGE_STAGE ?= $(CHECK_STAGE)
PORT_EDGE_DIR := $(BUILD)/xbar_top$(SUFFIX)/port_edge
PORT_EDGE_ENV = WORK_DIR=$(1) NETLIST=$(2) RTL_DIR=$(3) CELL_MODELS=$(CELL_MODELS) MACRO_MODELS="$(MACRO_MODELS)"

# $(call port_edge,WORK FOLDER,NETLIST,RTL FOLDER)
port_edge = $(SIM_READY) && mkdir -p $(1) && $(call PORT_EDGE_ENV,$(1),$(2),$(3)) tclsh scripts/check_port_edge.tcl files && \
  { status=0; $(call sim_gate_run,port_edge_tb,$(1)/files.f) > $(1)/simulation.log 2>&1 || status=$$?; \
    WORK_DIR=$(1) tclsh scripts/check_port_edge.tcl judge $(basename $(notdir $(2))) $(1)/simulation.log $$status; }

.PHONY: check-port-edge check-port-edge-selftest ci-port-edge
check-port-edge: $(CELL_MODELS)
	@mkdir -p $(BUILD)/xbar_top$(SUFFIX)/reports
	@{ $(call port_edge,$(PORT_EDGE_DIR)/$(PORT_EDGE_STAGE),$(BUILD)/xbar_top$(SUFFIX)/$(PORT_EDGE_STAGE).v,$(RTL_DIR)); } \
	  | tee $(BUILD)/xbar_top$(SUFFIX)/reports/check_port_edge.txt

# CI judges the top on the last netlist that it builds of it.
ci-port-edge:
	@$(MAKE) --no-print-directory PORT_EDGE_STAGE=$(basename $(notdir $(call CHECK_NETLIST,xbar_top))) check-port-edge

# A scratch copy of the RTL whose held and read-data registers take their
# enables through the reset term, synthesized in a scratch build, must fail
# with the lines of the list.
PORT_EDGE_SELFTEST_DIR := $(PORT_EDGE_DIR)/selftest

check-port-edge-selftest: $(CELL_MODELS)
	@rm -rf $(PORT_EDGE_SELFTEST_DIR)
	@mkdir -p $(PORT_EDGE_SELFTEST_DIR)
	@cp -r $(RTL_DIR) $(PORT_EDGE_SELFTEST_DIR)/rtl
	patch -s --forward -d $(PORT_EDGE_SELFTEST_DIR)/rtl -p1 < tests/cases/port_edge_reset_enable.patch
	$(MAKE) --no-print-directory BUILD=$(PORT_EDGE_SELFTEST_DIR)/build RTL_DIR=$(PORT_EDGE_SELFTEST_DIR)/rtl \
	  synth-xbar_top > $(PORT_EDGE_SELFTEST_DIR)/build.log 2>&1 \
	  || { echo "check-port-edge-selftest: the scratch build failed, see $(PORT_EDGE_SELFTEST_DIR)/build.log"; exit 1; }
	@if { $(call port_edge,$(PORT_EDGE_SELFTEST_DIR)/work,$(PORT_EDGE_SELFTEST_DIR)/build/xbar_top/1_synth.v,$(PORT_EDGE_SELFTEST_DIR)/rtl); } \
	    > $(PORT_EDGE_SELFTEST_DIR)/check_port_edge.txt 2>&1; then \
	  echo "check-port-edge-selftest: the netlist whose held registers take the reset term passed"; \
	  exit 1; \
	fi
	@while read -r pattern; do \
	  grep -qE -- "$$pattern" $(PORT_EDGE_SELFTEST_DIR)/check_port_edge.txt \
	    || { echo "check-port-edge-selftest: no line matches '$$pattern'"; cat $(PORT_EDGE_SELFTEST_DIR)/check_port_edge.txt; exit 1; }; \
	done < tests/cases/port_edge_reset_enable.expected
	@grep -E '^(pass|FAIL) ' $(PORT_EDGE_SELFTEST_DIR)/check_port_edge.txt
	@echo "check-port-edge-selftest: the netlist whose held registers take the reset term failed as expected"

# LEAKAGE AT SS
# Each level's final netlist in a session of its own, against release 2.0's
# figure of the level.
LEAKAGE_ENV = LEVEL=$(1) BUILD=$(2) SUFFIX=$(SUFFIX) STAGE=$(3) MACROS="$(MACROS_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))"
leakage = mkdir -p $(2)/$(1)/reports && \
  { status=0; $(call LEAKAGE_ENV,$(1),$(2),$(3)) $(let THREADS,4,$(PNR_RUN)) scripts/check_leakage.tcl \
      > $(2)/$(1)/reports/check_leakage.log 2>&1 || status=$$?; \
    grep -E '^(pass|FAIL) |^[0-9]+ passed' $(2)/$(1)/reports/check_leakage.log \
      || { echo "FAIL leakage $(1): no result, see $(2)/$(1)/reports/check_leakage.log"; echo "0 passed, 1 failed"; }; \
    test $$status -eq 0; }

.PHONY: check-leakage check-leakage-selftest
check-leakage: $(foreach level,$(LEVELS),$(BUILD)/$(level)$(SUFFIX)/$(CHECK_STAGE).v)
	@failed=0; $(foreach level,$(LEVELS),{ $(call leakage,$(level),$(BUILD),$(CHECK_STAGE)); } || failed=1;) \
	  test $$failed -eq 0

# The final group netlist with every RVT cell turned LVT must fail.
LEAKAGE_SELFTEST_DIR := $(BUILD)/slice_group$(SUFFIX)/leakage_selftest

check-leakage-selftest: $(BUILD)/slice_group$(SUFFIX)/$(CHECK_STAGE).v
	@rm -rf $(LEAKAGE_SELFTEST_DIR)
	@mkdir -p $(LEAKAGE_SELFTEST_DIR)/slice_group
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $(LEAKAGE_SELFTEST_DIR)/slice_group/$(CHECK_STAGE).v
	@if { $(call leakage,slice_group,$(LEAKAGE_SELFTEST_DIR),$(CHECK_STAGE)); } > $(LEAKAGE_SELFTEST_DIR)/check_leakage.txt 2>&1; then \
	  echo "check-leakage-selftest: the group netlist in LVT passed"; \
	  exit 1; \
	fi
	@grep -qE '^FAIL leakage slice_group: .* below release 2.0' $(LEAKAGE_SELFTEST_DIR)/check_leakage.txt \
	  || { echo "check-leakage-selftest: the group netlist in LVT failed for another reason"; cat $(LEAKAGE_SELFTEST_DIR)/check_leakage.txt; exit 1; }
	@echo "check-leakage-selftest: the group netlist in LVT failed as expected"

# TARGETS
# The latency and throughput come from the design's own bench, run on the RTL
# in the simulator. WORKLOAD_LOG may name a sign-off bench log instead.
TARGETS_DIR := $(BUILD)/xbar_top$(SUFFIX)/targets
WORKLOAD_LOG ?= $(TARGETS_DIR)/workload.log
TARGETS_ENV = LEVELS="$(1)" BUILD=$(2) SUFFIX=$(SUFFIX) RTL_DIR=$(RTL_DIR) BENCH_LOG=$(3)

.PHONY: check-targets
check-targets: $(CELL_MODELS) $(foreach level,$(LEVELS),$(BUILD)/$(level)$(SUFFIX)/3_place.v)
	@mkdir -p $(TARGETS_DIR) $(BUILD)/xbar_top$(SUFFIX)/reports
	@{ $(SIM_READY) && \
	  DESIGN_FILE=design.json MACRO_MODELS="$(MACRO_MODELS)" CELL_MODELS=$(CELL_MODELS) $(call TARGETS_ENV,$(LEVELS),$(BUILD),) \
	    tclsh scripts/check_targets.tcl bench $(TARGETS_DIR) && \
	  { $(call sim_run,$$(cat $(TARGETS_DIR)/bench.top),$(TARGETS_DIR)/bench.f) $$(cat $(TARGETS_DIR)/bench.plusargs) \
	      > $(TARGETS_DIR)/workload.log 2>&1 || true; } && \
	  $(call TARGETS_ENV,$(LEVELS),$(BUILD),$(WORKLOAD_LOG)) tclsh scripts/check_targets.tcl; } \
	  | tee $(BUILD)/xbar_top$(SUFFIX)/reports/check_targets.txt

# A group netlist turned SLVT with hold buffers added, and a bench log with a
# late and short stream, must fail every line of the list.
.PHONY: check-targets-selftest
check-targets-selftest: $(BUILD)/slice_group$(SUFFIX)/3_place.v
	@rm -rf $(TARGETS_DIR)/selftest
	tclsh tests/cases/targets_faults.tcl $(BUILD)/slice_group $(TARGETS_DIR)/selftest/slice_group
	@if $(call TARGETS_ENV,slice_group,$(TARGETS_DIR)/selftest,tests/cases/targets_bench_figures.txt) tclsh scripts/check_targets.tcl \
	    > $(TARGETS_DIR)/selftest/check_targets.txt 2>&1; then \
	  echo "check-targets-selftest: the faulty netlist and log passed"; \
	  exit 1; \
	fi
	@while read -r pattern; do \
	  grep -qE -- "$$pattern" $(TARGETS_DIR)/selftest/check_targets.txt \
	    || { echo "check-targets-selftest: no line matches '$$pattern'"; cat $(TARGETS_DIR)/selftest/check_targets.txt; exit 1; }; \
	done < tests/cases/targets_faults.expected
	@echo "check-targets-selftest: the faulty netlist and log failed as expected"

# CLOCK TREE
# Every level's database of CLOCK_STAGE is read flat with its parasitics. A
# level without extracted parasitics gets estimates in a session of its own
# first. Only the item lines of each session are shown, and its log is kept.
CLOCK_ENV = BUILD=$(BUILD) SUFFIX=$(SUFFIX) CLOCK_STAGE=$(1) WORK_DIR=$(BUILD)/xbar_top$(SUFFIX)/clock_tree/$(1) LEVELS="$(LEVELS)"
CLOCK_MACROS := $(sort $(foreach level,$(LEVELS),$(MACROS_$(level))))

# $(call layout_check,ENVIRONMENT,LOG) runs on four threads, as every check
# tool does.
layout_check = status=0; $(1) $(let THREADS,4,$(PNR_RUN)) scripts/check_clock_tree.tcl > $(2) 2>&1 || status=$$?; \
  grep -E '^(pass|FAIL) |^[0-9]+ passed' $(2) || test $$status -eq 0 \
    || { echo "FAIL clock tree: no result, see $(2)"; echo "0 passed, 1 failed"; }; \
  test $$status -eq 0

clock_tree = mkdir -p $(BUILD)/xbar_top$(SUFFIX)/clock_tree/$(1) && \
  $(foreach level,$(LEVELS),{ $(call layout_check,CLOCK_STEP=parasitics $(STAGE_ENV_$(level)$(SUFFIX)) $(call CLOCK_ENV,$(1)),$(BUILD)/xbar_top$(SUFFIX)/clock_tree/$(1)/$(level).log); } &&) \
  { $(call layout_check,CLOCK_STEP=flat MACROS="$(CLOCK_MACROS)" $(call CLOCK_ENV,$(1)),$(BUILD)/xbar_top$(SUFFIX)/clock_tree/$(1)/flat.log); }

.PHONY: check-clock-tree
check-clock-tree:
	@mkdir -p $(BUILD)/xbar_top$(SUFFIX)/reports
	@{ $(call clock_tree,$(CLOCK_STAGE)); } | tee $(BUILD)/xbar_top$(SUFFIX)/reports/check_clock_tree.txt

# A stage that was never built must read as no tree, and the placed design,
# whose clock nets have no tree, must miss the skew target.
.PHONY: check-clock-tree-selftest
check-clock-tree-selftest: $(foreach level,$(LEVELS),$(BUILD)/$(level)$(SUFFIX)/3_place.odb)
	@mkdir -p $(BUILD)/xbar_top$(SUFFIX)/clock_tree
	@if { $(call clock_tree,9_none); } > $(BUILD)/xbar_top$(SUFFIX)/clock_tree/selftest_none.txt 2>&1; then \
	  echo "check-clock-tree-selftest: a stage that does not exist passed"; \
	  exit 1; \
	fi
	@grep -q "no clock tree yet" $(BUILD)/xbar_top$(SUFFIX)/clock_tree/selftest_none.txt \
	  || { echo "check-clock-tree-selftest: the missing stage failed for another reason"; exit 1; }
	@if { $(call clock_tree,3_place); } > $(BUILD)/xbar_top$(SUFFIX)/clock_tree/selftest_placed.txt 2>&1; then \
	  echo "check-clock-tree-selftest: the placed design without a tree passed"; \
	  exit 1; \
	fi
	@grep -qE "^FAIL skew adc_clk: " $(BUILD)/xbar_top$(SUFFIX)/clock_tree/selftest_placed.txt \
	  || { echo "check-clock-tree-selftest: the placed design failed for another reason"; exit 1; }
	@echo "check-clock-tree-selftest: both failed as expected"

# PORT BUDGETS
# Each partition's constraints are read in a session on its own database and
# written out as the timer holds them. The top's database of BUDGET_STAGE is
# then timed against them, one session a mode, and the table of every budget
# and its margin goes to doc/budgets.rst. The databases are in the
# place-and-route tool's format, so the sessions run in that tool, on a few
# threads as the other checks do.
BUDGET_STAGE ?= 3_place
BUDGET_DIR ?= $(BUILD)/xbar_top$(SUFFIX)/budgets
BUDGET_THREADS ?= 4
BUDGET_TABLE ?= doc/budgets$(SUFFIX).rst
BUDGET_MODES := func shift
BUDGET_ENV = BUILD=$(BUILD) STAGE=$(BUDGET_STAGE) WORK_DIR=$(1) CONSTRAINTS=$(2)

# $(call budget_session,ENVIRONMENT,LOG)
budget_session = status=0; $(1) $(let THREADS,$(BUDGET_THREADS),$(PNR_RUN)) scripts/budget_table.tcl > $(2) 2>&1 || status=$$?; \
  test $$status -eq 0 || { echo "FAIL budgets: no result, see $(2)"; echo "0 passed, 1 failed"; false; }

# $(call budget_table,WORK FOLDER,CONSTRAINTS FOLDER,TABLE)
budget_table = mkdir -p $(1) && \
  $(foreach mode,$(BUDGET_MODES),$(foreach partition,$(PARTITIONS_xbar_top), \
    { $(call budget_session,BUDGET_STEP=budgets MODE=$(mode) $(STAGE_ENV_$(partition)$(SUFFIX)) $(call BUDGET_ENV,$(1),$(2)),$(1)/$(partition)_$(mode).log); } &&) \
    { $(call budget_session,BUDGET_STEP=measure MODE=$(mode) $(STAGE_ENV_xbar_top$(SUFFIX)) $(call BUDGET_ENV,$(1),$(2)),$(1)/xbar_top_$(mode).log); } &&) \
  BUDGET_STEP=table MODES="$(BUDGET_MODES)" PARTITIONS="$(PARTITIONS_xbar_top)" TABLE=$(3) $(call BUDGET_ENV,$(1),$(2)) \
    tclsh scripts/budget_table.tcl

.PHONY: budget-table budget-table-selftest
budget-table:
	@{ $(call budget_table,$(BUDGET_DIR)/$(BUDGET_STAGE),constraints,$(BUDGET_TABLE)); }

# A copy of the constraints in which the group's slot data budget is cut to
# 20 ps, cfg_rdata has no delays, and the top times no path to one group's
# cfg_write must fail, with every line of the list in tests/cases.
BUDGET_SELFTEST_DIR = $(BUDGET_DIR)/selftest

budget-table-selftest:
	@rm -rf $(BUDGET_SELFTEST_DIR)
	@mkdir -p $(BUDGET_SELFTEST_DIR)/constraints
	@cp constraints/*.sdc $(BUDGET_SELFTEST_DIR)/constraints/
	patch -s -d $(BUDGET_SELFTEST_DIR)/constraints -p1 < tests/cases/budget_cut.patch
	@if { $(call budget_table,$(BUDGET_SELFTEST_DIR),$(BUDGET_SELFTEST_DIR)/constraints,$(BUDGET_SELFTEST_DIR)/budgets.rst); } \
	    > $(BUDGET_SELFTEST_DIR)/budget_table.txt 2>&1; then \
	  echo "budget-table-selftest: the cut budgets passed"; \
	  exit 1; \
	fi
	@while read -r pattern; do \
	  grep -qE -- "$$pattern" $(BUDGET_SELFTEST_DIR)/budget_table.txt \
	    || { echo "budget-table-selftest: no line matches '$$pattern'"; cat $(BUDGET_SELFTEST_DIR)/budget_table.txt; exit 1; }; \
	done < tests/cases/budget_cut.expected
	@echo "budget-table-selftest: the cut budgets failed as expected"

# ROUTING RESERVE
# The north-south corner turn is accepted only if the global route of its
# clock-tree database has no overflow and keeps the router's 25% reserve on
# every layer. The self-test asks for a 35% reserve, which must fail.
RESERVE_STAGE ?= 4_cts
route_reserve = $(STAGE_ENV_corner_turn_ns) ROUTE_STAGE=$(RESERVE_STAGE) $(1) $(let THREADS,4,$(PNR_RUN)) \
  scripts/route_reserve.tcl > $(2) 2>&1

.PHONY: check-route-reserve check-route-reserve-selftest
check-route-reserve: $(BUILD)/corner_turn_ns/$(RESERVE_STAGE).odb
	@mkdir -p $(BUILD)/corner_turn_ns/reports
	@status=0; $(call route_reserve,,$(BUILD)/corner_turn_ns/reports/check_route_reserve.log) || status=$$?; \
	  grep -E '^(M[0-9]|layer|route reserve: )' $(BUILD)/corner_turn_ns/reports/check_route_reserve.log \
	    || echo "FAIL route reserve: no result, see $(BUILD)/corner_turn_ns/reports/check_route_reserve.log"; \
	  test $$status -eq 0

check-route-reserve-selftest: $(BUILD)/corner_turn_ns/$(RESERVE_STAGE).odb
	@mkdir -p $(BUILD)/corner_turn_ns/reports
	@if $(call route_reserve,ROUTE_RESERVE=0.35,$(BUILD)/corner_turn_ns/reports/route_reserve_selftest.log); then \
	  echo "check-route-reserve-selftest: a 35% reserve passed"; \
	  exit 1; \
	fi
	@grep -qE '^route reserve: FAIL, [0-9]+ tracks of overflow' $(BUILD)/corner_turn_ns/reports/route_reserve_selftest.log \
	  || { echo "check-route-reserve-selftest: a 35% reserve failed for another reason"; \
	       tail -3 $(BUILD)/corner_turn_ns/reports/route_reserve_selftest.log; exit 1; }
	@echo "check-route-reserve-selftest: a 35% reserve failed as expected"

# STATIC DROP OF THE TOP, STAND-IN
# Sign-off feeds each partition's current into the top's grid at the middle
# of each of its supply pins. The north-south corner turn's pins run its
# whole width, so for that top this analysis stands in (signoff/pending): the
# power of each instance from the top's sign-off run and of each partition
# from its own, spread over its pins. It reads those runs, so it follows
# them. The self-test gives the top's instances ten times their power, which
# must fail.
TOP_IR_DIR = $(BUILD)/xbar_top$(SUFFIX)/top_ir
TOP_IR_POWER ?= $(BUILD)/signoff/xbar_top$(SUFFIX)/power/instances.tsv
TOP_IR_LIMIT := $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/xbar_top.limits.toml)
top_ir = mkdir -p $(2) && test -n "$(TOP_IR_LIMIT)" && power="" && \
  for partition in $(HARDENED); do \
    milliwatts=$$($(PYTHON_EXE) scripts/report_figure.py $(BUILD)/signoff/$${partition}$(SUFFIX)/report.json power_mw) \
      || milliwatts=missing; \
    power="$$power $$partition $$milliwatts"; \
  done && \
  $(STAGE_ENV_xbar_top$(SUFFIX)) BUILD=$(BUILD) SUFFIX=$(SUFFIX) POWER_FILE=$(1) PARTITION_POWER="$$power" \
  LIMIT_PCT=$(TOP_IR_LIMIT) OUT_DIR=$(2) $(let THREADS,4,$(PNR_RUN)) scripts/check_top_ir.tcl > $(2)/check_top_ir.log 2>&1

.PHONY: check-top-ir check-top-ir-selftest top-ir-ns
check-top-ir: $(BUILD)/xbar_top$(SUFFIX)/6_final.odb
	@status=0; $(call top_ir,$(TOP_IR_POWER),$(TOP_IR_DIR)) || status=$$?; \
	  grep -E '^(pass|FAIL) ir |^power: |^[0-9]+ passed' $(TOP_IR_DIR)/check_top_ir.log \
	    || echo "FAIL ir: no result, see $(TOP_IR_DIR)/check_top_ir.log"; \
	  test $$status -eq 0

check-top-ir-selftest: $(BUILD)/xbar_top$(SUFFIX)/6_final.odb
	@mkdir -p $(TOP_IR_DIR)/selftest
	awk 'BEGIN { FS = OFS = "\t" } NR == 1 { print; next } { $$NF = 10 * $$NF; print }' $(TOP_IR_POWER) \
	  > $(TOP_IR_DIR)/selftest/instances.tsv
	@if $(call top_ir,$(TOP_IR_DIR)/selftest/instances.tsv,$(TOP_IR_DIR)/selftest); then \
	  echo "check-top-ir-selftest: ten times the power passed"; \
	  exit 1; \
	fi
	@grep -qE '^FAIL ir xbar_top$(SUFFIX): VDD [0-9.]+% ' $(TOP_IR_DIR)/selftest/check_top_ir.log \
	  || { echo "check-top-ir-selftest: ten times the power failed for another reason"; \
	       tail -3 $(TOP_IR_DIR)/selftest/check_top_ir.log; exit 1; }
	@grep -E '^(pass|FAIL) ir ' $(TOP_IR_DIR)/selftest/check_top_ir.log
	@echo "check-top-ir-selftest: ten times the power failed as expected"

# The north-south top's stand-in, after its sign-off run
top-ir-ns:
	@$(MAKE) --no-print-directory VARIANT=ns check-top-ir check-top-ir-selftest

.PHONY: check-own check-own-selftest
check-own: $(addprefix check-scan-,$(LEVELS)) check-four-state check-targets check-clock-tree check-leakage \
  check-gate-activity check-part-reset check-port-edge
check-own-selftest: check-scan-selftest check-four-state-selftest check-targets-selftest check-clock-tree-selftest \
  budget-table-selftest check-spares-selftest check-leakage-selftest check-gate-activity-selftest check-part-reset-selftest \
  check-port-edge-selftest

# SIGN-OFF
# Every level of both variants from its RTL to GDS, then sign-off of one
# variant after the other: both partitions side by side, then the top, whose
# level check reads the partitions' runs, beside the project's own checks on
# the final netlists and databases and the hand-off views; last, the
# north-south top's stand-in for its static drop, which reads its run. Two sign-off runs
# of partitions take about 20 GB. Each step runs even
# after a failure, so that one run lists every miss, and the target fails if
# any step failed. Each step's output goes to build/signoff/STEP.log, and its
# last lines are shown. The runs write their figures to runs/signoff.csv.
SIGNOFF_THREADS ?= 8
SIGNOFF_PARTITION_THREADS ?= 7
SIGNOFF_FLAGS ?= --record
SIGNOFF_CHECKS = flat-timing check-own budget-table $(foreach level,$(LEVELS),check-floorplan-$(level)$(SUFFIX)) \
  $(if $(SUFFIX),check-route-reserve check-route-reserve-selftest)
OWN_CHECK_STAGE := CHECK_STAGE=6_final CLOCK_STAGE=6_final BUDGET_STAGE=6_final

.PHONY: signoff signoff-build signoff-checks signoff-checks-ns $(addprefix signoff-,$(LEVELS) $(NS_LEVELS))

# $(call signoff_steps,GROUPS) runs the groups one after another and the
# steps of a group, joined by +, side by side. A failed step is listed in
# build/signoff/failed.txt, and the others go on.
signoff_steps = mkdir -p $(BUILD)/signoff; \
  step() { \
    if $(MAKE) --no-print-directory $$1 > $(BUILD)/signoff/$$1.log 2>&1; then echo "signoff: $$1 passed"; \
    else echo "signoff: $$1 failed"; echo $$1 >> $(BUILD)/signoff/failed.txt; fi; \
    grep -E '^(SIGNOFF|ci:|[0-9]+ passed|signoff-checks:)' $(BUILD)/signoff/$$1.log | tail -n 12 | sed 's/^/  /'; }; \
  $(foreach group,$(1),$(foreach name,$(subst +, ,$(group)),step $(name) &) wait;) \
  if [ -s $(BUILD)/signoff/failed.txt ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(BUILD)/signoff/failed.txt)"; exit 1; fi

signoff:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/failed.txt
	@echo "signoff: signoff-build"
	@$(MAKE) --no-print-directory signoff-build || echo signoff-build >> $(BUILD)/signoff/failed.txt
	@$(call signoff_steps,signoff-slice_group+signoff-corner_turn signoff-xbar_top+signoff-checks+handoff \
	  signoff-slice_group_ns+signoff-corner_turn_ns signoff-xbar_top_ns+signoff-checks-ns+handoff-ns top-ir-ns)
	@if grep -qE '^[a-z]' signoff/pending; then \
	  echo "signoff: release 4.0 passed at every level of both variants, with open items in signoff/pending"; \
	else \
	  echo "signoff: release 4.0 passed at every level of both variants with every own check"; \
	fi

# Both variants build on the same thread counts as release 3.0 did.
signoff-build:
	$(MAKE) --no-print-directory -j 4 final-slice_group final-corner_turn final-slice_group_ns final-corner_turn_ns
	$(MAKE) --no-print-directory -j 2 final-xbar_top gds-xbar_top final-xbar_top_ns gds-xbar_top_ns

$(addprefix signoff-,$(HARDENED) $(HARDENED_NS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_PARTITION_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*

signoff-xbar_top signoff-xbar_top_ns: signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*

# The own checks, one after another on four threads, each run even after a
# failure.
# A failed check whose target heads a row of signoff/pending stays open, and
# the others fail.
signoff-checks:
	@failed=""; open=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff-checks: $$check"; \
	  if ! $(MAKE) --no-print-directory -k $(OWN_CHECK_STAGE) $$check; then \
	    if grep -q "^$$check[[:space:]]" signoff/pending; then open="$$open $$check"; else failed="$$failed $$check"; fi; \
	  fi; \
	done; \
	if [ -n "$$open" ]; then echo "signoff-checks: open, as signoff/pending lists:$$open"; fi; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "signoff-checks: every own check passed$${open:+ but those open}"

signoff-checks-ns:
	@$(MAKE) --no-print-directory VARIANT=ns signoff-checks

# SPARE LISTS
# The spare cells of each level as its final database holds them
SPARE_LISTS := $(foreach level,$(LEVELS) $(NS_LEVELS),$(BUILD)/$(level)/spare_list.txt)

$(SPARE_LISTS): $(BUILD)/%/spare_list.txt: $(BUILD)/%/6_final.odb scripts/spare_list.tcl flow/lib/spares.tcl
	@mkdir -p $(BUILD)/$*/logs
	$(STAGE_ENV_$*) OUTPUT=$@ $(PNR_RUN) scripts/spare_list.tcl > $(BUILD)/$*/logs/spare_list.log 2>&1

.PHONY: spare-list
spare-list: $(SPARE_LISTS)

# HAND-OFF VIEWS
# What chip integration takes from the whole block: the merged GDS, the top's
# abstract and one timing view a corner, the netlists of every level, their
# parasitics at both extraction corners, the constraints of both modes written
# out on the final layout of every level, the partitions' GDS and abstracts,
# and the clock insertion of every level at each corner.
$(foreach top,xbar_top xbar_top_ns,$(eval $(call abstract_rules,$(top))))

# The files keep the modules' names in both variants. The north-south
# variant's go to handoff_ns/signed, and the hand-off step renames them.
# $(call handoff_rules,TOP LEVEL,FOLDER)
define handoff_rules
$(1)_SUFFIX := $(call suffix_of,$(1))
$(1)_LEVELS := $$(addsuffix $$($(1)_SUFFIX),$$(LEVELS))
$(1)_PARTITIONS := $$(addsuffix $$($(1)_SUFFIX),$$(HARDENED))
$(1)_SPARE_LISTS := $$(foreach level,$$($(1)_LEVELS),$(BUILD)/$$(level)/spare_list.txt)

$(2): $(BUILD)/$(1)/$(1).gds $$(ABSTRACT_$(1)) $$(foreach partition,$$($(1)_PARTITIONS),$$(ABSTRACT_$$(partition))) \
  $$(foreach level,$$($(1)_LEVELS),$(BUILD)/$$(level)/6_final.v $(BUILD)/$$(level)/6_final_SS.spef $(BUILD)/$$(level)/6_final_FF.spef) \
  $$($(1)_SPARE_LISTS) $$(foreach partition,$$($(1)_PARTITIONS),$(BUILD)/$$(partition)/6_final.gds) \
  $$(foreach level,$$($(1)_LEVELS),$(BUILD)/$$(level)/$$(PIN_STAGE).def)
	rm -rf $(2)
	mkdir -p $(2)/partitions $(2)/spares $(2)/reports $(BUILD)/$(1)/logs
	$$(foreach view,func shift lef,$$(STAGE_ENV_$(1)) HANDOFF_DIR=$(2) VIEW=$$(view) $$(PNR_RUN) flow/stages/handoff.tcl \
	  > $(BUILD)/$(1)/logs/handoff_$$(view).log 2>&1 &&) true
	$$(foreach partition,$$($(1)_PARTITIONS),$$(foreach view,func shift,$$(STAGE_ENV_$$(partition)) HANDOFF_DIR=$(2)/partitions \
	  VIEW=$$(view) $$(PNR_RUN) flow/stages/handoff.tcl > $(BUILD)/$$(partition)/logs/handoff_$$(view).log 2>&1 &&)) true
	$$(foreach level,$$($(1)_LEVELS),$$(foreach corner,SS TT FF,$$(STAGE_ENV_$$(level)) HANDOFF_DIR=$(2) VIEW=clock_$$(corner) \
	  $$(PNR_RUN) flow/stages/handoff.tcl > $(BUILD)/$$(level)/logs/handoff_clock_$$(corner).log 2>&1 &&)) true
	cp $(BUILD)/$(1)/$(1).gds $(2)/xbar_top.gds
	$$(foreach corner,SS TT FF,cp $(BUILD)/$(1)/abstract/$(1)_$$(corner).lib $(2)/xbar_top_$$(corner).lib;)
	$$(foreach level,$$(LEVELS),cp $(BUILD)/$$(level)$$($(1)_SUFFIX)/6_final.v $(2)/$$(level).v;)
	$$(foreach level,$$(LEVELS),$$(foreach corner,SS FF,cp $(BUILD)/$$(level)$$($(1)_SUFFIX)/6_final_$$(corner).spef $(2)/$$(level)_$$(corner).spef;))
	$$(foreach partition,$$(HARDENED),cp $(BUILD)/$$(partition)$$($(1)_SUFFIX)/6_final.gds $(2)/partitions/$$(partition).gds;)
	$$(foreach partition,$$(HARDENED),cp $(BUILD)/$$(partition)$$($(1)_SUFFIX)/abstract/$$(partition)$$($(1)_SUFFIX).lef $(2)/partitions/$$(partition).lef;)
	$$(foreach partition,$$(HARDENED),$$(foreach corner,SS TT FF,cp $(BUILD)/$$(partition)$$($(1)_SUFFIX)/abstract/$$(partition)$$($(1)_SUFFIX)_$$(corner).lib \
	  $(2)/partitions/$$(partition)_$$(corner).lib;))
	$$(foreach level,$$(LEVELS),cp $(BUILD)/$$(level)$$($(1)_SUFFIX)/spare_list.txt $(2)/spares/$$(level).txt;)
	BUILD=$(BUILD) STAGE=$(PIN_STAGE) OUTPUT=$(2)/pin_order.rst LEVELS="$$($(1)_LEVELS)" \
	  $$(foreach level,$$($(1)_LEVELS),MACROS_$$(level)="$$(MACROS_$$(level))" BLACKBOXES_$$(level)="$$(BLACKBOXES_$$(level))") \
	  $$(OPENROAD) -no_init -no_splash -exit -threads $$(CI_THREADS) scripts/pin_order.tcl > $(BUILD)/$(1)/logs/handoff_pin_order.log 2>&1
	@cd $(2) && find . -type f | sort | sed 's|^\./||'
endef

HANDOFF := $(BUILD)/handoff
HANDOFF_NS := $(BUILD)/handoff_ns/signed
$(eval $(call handoff_rules,xbar_top,$(HANDOFF)))
$(eval $(call handoff_rules,xbar_top_ns,$(HANDOFF_NS)))

.PHONY: handoff handoff-signed-ns handoff-ns
handoff: $(HANDOFF)
handoff-signed-ns: $(HANDOFF_NS)
$(HANDOFF) $(HANDOFF_NS): FORCE

include rename.mk

# The north-south views under their own names, checked against the signed
# ones and merged with the east-west hand-off
handoff-ns: handoff-signed-ns
	$(MAKE) --no-print-directory handoff-rename
	$(MAKE) --no-print-directory check-rename
	$(MAKE) --no-print-directory check-gds-merge
	$(MAKE) --no-print-directory check-rename-selftest

# README PICTURE
# doc/layout.png is drawn from the merged GDS and committed
# with the README. The top's DEF gives the bus and clock nets, the corner
# turn's DEF its macros.
PICTURE_INPUTS := $(BUILD)/xbar_top/xbar_top.gds $(BUILD)/xbar_top/6_final.def $(BUILD)/corner_turn/6_final.def

.PHONY: picture
picture: $(PICTURE_INPUTS) scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_INPUTS) $(KIT_DIR)/lef/$(MACROS_corner_turn).lef doc/layout.png 720

# The north-south layout's picture, from its release build, and the corner
# turn's macro row with the gcell edges over the router's reserve
PICTURE_INPUTS_NS := $(BUILD)/xbar_top_ns/xbar_top_ns.gds $(BUILD)/xbar_top_ns/6_final.def \
  $(BUILD)/corner_turn_ns/6_final.def

.PHONY: picture-ns
picture-ns: $(PICTURE_INPUTS_NS) scripts/layout_picture.py scripts/reserve_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_INPUTS_NS) $(KIT_DIR)/lef/$(MACROS_corner_turn).lef doc/layout_ns.png 720
	$(MAKE) --no-print-directory check-route-reserve || true
	$(PYTHON_EXE) scripts/reserve_picture.py $(BUILD)/corner_turn_ns/6_final.gds $(BUILD)/corner_turn_ns/6_final.def \
	  $(BUILD)/corner_turn_ns/reports/route_reserve_edges.txt doc/corner_turn_ns.png 820

# MASKS AGAINST RELEASE 2.1
# The drawn layers on which the merged GDS differs from release 2.1's, as
# built by make release RELEASE=2.1, for the integration notes.
V21_GDS ?= $(BUILD)/release/2.1/$(BUILD)/v2_1/xbar_top/xbar_top.gds

.PHONY: mask-diff
mask-diff: $(BUILD)/xbar_top/xbar_top.gds scripts/mask_diff.py
	@test -f $(V21_GDS) || { echo "mask-diff: $(V21_GDS) is missing, make release RELEASE=2.1 builds it"; exit 1; }
	@mkdir -p $(BUILD)/xbar_top/reports
	$(PYTHON_EXE) scripts/mask_diff.py $(V21_GDS) $< $(KIT_DIR)/KLayout/asap7.lyp > $(BUILD)/xbar_top/reports/mask_diff.txt
	@tail -n 1 $(BUILD)/xbar_top/reports/mask_diff.txt

# EARLIER RELEASES
# make release RELEASE=1.0 extracts the release's commit into build/release/1.0
# and runs that commit's own sign-off target there, on its own Makefile, so
# the build stays inside that folder. The commit is named by its hash, as a
# clone need not carry the tags.
RELEASES := 1.0 1.1 2.0 2.1 3.0
RELEASE_COMMIT_1.0 := 7798c47c52c9b3158d78c99bed700835fff2e0cb
RELEASE_TARGET_1.0 := signoff
RELEASE_COMMIT_1.1 := 38423e07f8cb3cfba2633a17178c4f44b252cd83
RELEASE_TARGET_1.1 := signoff-1.1
RELEASE_COMMIT_2.0 := 1e6e63240f8138d22bfd41517fe0be00d2a76a0d
RELEASE_TARGET_2.0 := signoff
RELEASE_COMMIT_2.1 := 1d93e1e822792a20261f00132aab517ba635d81a
RELEASE_TARGET_2.1 := signoff
RELEASE_COMMIT_3.0 := 22e44c9a29330e9f178102c1653801401f459cfc
RELEASE_TARGET_3.0 := signoff
RELEASE_DIR = $(BUILD)/release/$(RELEASE)

# The release's make gets SIGNOFF_FLAGS from this one's command line and no
# other setting. Inside the build folder its lock check finds no lock to
# compare against, so each release is judged on the limits of its own commit.
# Beside the project the same check would hold it to the current limits and
# fail. Release 2.1's own sign-off target builds release 2.0 first and makes
# its ECO on that top.
COMMAND_LINE_VARIABLES = $(foreach variable,$(.VARIABLES),$(if $(filter command line,$(origin $(variable))),$(variable)))

# Called by a name other than MAKE, so that make -n prints the release's build
# and does not start it.
RELEASE_MAKE := $(MAKE)

.PHONY: release
release:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "release: RELEASE must be one of $(RELEASES)"; exit 1; }
	@git cat-file -e $(RELEASE_COMMIT_$(RELEASE))^{commit} 2> /dev/null \
	  || { echo "release: commit $(RELEASE_COMMIT_$(RELEASE)) of release $(RELEASE) is not in this clone," \
	       "which git fetch --unshallow brings into a shallow one"; exit 1; }
	mkdir -p $(RELEASE_DIR)
	git archive $(RELEASE_COMMIT_$(RELEASE)) | tar -x -C $(RELEASE_DIR)
	cd $(RELEASE_DIR) && env -u MAKEFLAGS -u MFLAGS $(addprefix -u ,$(COMMAND_LINE_VARIABLES)) \
	  $(RELEASE_MAKE) --no-print-directory $(RELEASE_TARGET_$(RELEASE)) SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'

