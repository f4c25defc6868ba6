# EQUIVALENCE
EQUIV_THREADS ?= 4
EQUIV_RUN = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(EQUIV_THREADS) tclsh tools/equiv.tcl

define equiv_rules
.PHONY: equiv-$(1)
equiv-$(1): $$(call CHECK_NETLIST,$(1))
	LEVEL=$(call module,$(1)) NETLIST=$$< RUN_DIR=$(BUILD)/$(1)/equiv STAGES=$(BUILD)/$(1)/1_synth_stages \
	  RTL_FILES="$$(RTL_FILES_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" MACROS="$(MACROS_$(1))" RTL_DIR=$(RTL_DIR) \
	  $$(EQUIV_RUN)
endef

$(foreach level,$(LEVELS) $(NS_LEVELS),$(eval $(call equiv_rules,$(level))))

# The group netlist with one slot output inverted must end in exit 1, which
# eqcheck gives only for a proven difference.
.PHONY: equiv-selftest
equiv-selftest: $(BUILD)/slice_group/3_place.v
	@mkdir -p $(BUILD)/slice_group/selftest
	tclsh tests/cases/inverted_output.tcl $< $(BUILD)/slice_group/selftest/inverted_output.v 'slot_data[0]'
	@status=0; \
	LEVEL=slice_group NETLIST=$(BUILD)/slice_group/selftest/inverted_output.v RUN_DIR=$(BUILD)/slice_group/equiv_selftest \
	  STAGES=$(BUILD)/slice_group/1_synth_stages RTL_FILES="$(RTL_FILES_slice_group)" BLACKBOXES= MACROS= \
	  RTL_DIR=$(RTL_DIR) $(EQUIV_RUN) || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "equiv-selftest: the inverted slot output gave exit $$status, not 1"; \
	  exit 1; \
	fi; \
	echo "equiv-selftest: the inverted slot output was found"
