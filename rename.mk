# NORTH-SOUTH HAND-OFF NAMES
# The north-south views are signed off under the RTL's module names and
# renamed afterwards, so that one chip can hold both variants.
include tools/rename_equiv.mk

RENAME_SIGNED ?= $(BUILD)/handoff_ns/signed
RENAME_OUT ?= $(BUILD)/handoff_ns/views
MERGE_EW ?= $(BUILD)/handoff/xbar_top.gds
MERGE_NS ?= $(RENAME_OUT)/xbar_top_ns.gds
RENAME_WORK ?= $(dir $(RENAME_OUT))rename_checks
RENAME_REPORT = $(RENAME_OUT)/reports/check_rename.txt
RENAME_SELFTEST = $(RENAME_WORK)/selftest
RENAME_ENV = KIT_GDS="$(KIT_GDS)" KIT_MACROS="$(MACROS_corner_turn)"
RENAME_CHECK = $(RENAME_ENV) $(PYTHON_EXE) scripts/check_rename.py $(RENAME_SIGNED)
MERGE_CHECK = $(RENAME_ENV) $(PYTHON_EXE) scripts/check_gds_merge.py $(MERGE_EW)
RENAME_FAULT = $(PYTHON_EXE) tests/cases/rename_faults.py

# Level, renamed netlist and run folder. The partitions are boxes at the top,
# with the pins of their renamed SS Liberty views.
rename_equiv = LEVEL=$(1) REFERENCE=$(RENAME_SIGNED)/$(1).v NETLIST=$(2) NAME_MAP=$(RENAME_OUT)/name_map.txt RUN_DIR=$(3) \
  BLACKBOXES="$(BLACKBOXES_$(1))" MACROS="$(MACROS_$(1))" \
  BOX_LIBS="$(foreach box,$(BLACKBOXES_$(1)),$(RENAME_OUT)/partitions/$(box)_ns_SS.lib)" $(RENAME_EQUIV_RUN)

.PHONY: handoff-rename check-rename check-gds-merge check-rename-selftest
handoff-rename:
	@test -f $(RENAME_SIGNED)/xbar_top.gds || { echo "handoff-rename: $(RENAME_SIGNED) holds no signed views"; exit 1; }
	$(RENAME_ENV) $(PYTHON_EXE) scripts/rename_views.py $(RENAME_SIGNED) $(RENAME_OUT)

# RENAMED AGAINST RENAME_SIGNED
# Text and GDS under the name map, then one proof a level. Only exit 0 of a
# proof passes, and a check that stops without a FAIL line still fails.
check-rename:
	@mkdir -p $(RENAME_OUT)/reports
	@status=0; \
	$(RENAME_CHECK) $(RENAME_OUT) > $(RENAME_REPORT) 2>&1 || status=1; \
	$(foreach level,$(LEVELS),code=0; \
	  verdict=$$($(call rename_equiv,$(level),$(RENAME_OUT)/$(level)_ns.v,$(RENAME_WORK)/equiv/$(level)) 2>&1) || code=$$?; \
	  if [ $$code -eq 0 ]; then echo "pass equivalence $$verdict"; \
	  else echo "FAIL equivalence of $(level), exit $$code: $$verdict"; status=1; fi >> $(RENAME_REPORT);) \
	passed=$$(grep -c '^pass ' $(RENAME_REPORT) || true); \
	failed=$$(grep -c '^FAIL ' $(RENAME_REPORT) || true); \
	if [ $$status -ne 0 ] && [ $$failed -eq 0 ]; then echo "FAIL a check stopped without a verdict" >> $(RENAME_REPORT); failed=1; fi; \
	echo "check-rename: $$passed passed, $$failed failed in $$SECONDS s" >> $(RENAME_REPORT); \
	cat $(RENAME_REPORT); \
	test $$status -eq 0

# BOTH VARIANTS IN ONE LIBRARY
check-gds-merge:
	@$(MERGE_CHECK) $(MERGE_NS)

# SELF-TEST
# Each check must fail on its own bad input with its own line: the top's GDS
# with one shape moved, its LEF with one pin moved, the group netlist with one
# output inverted, and the merge with the north-south GDS left unrenamed. The
# unrenamed GDS gets a moved shape too, because a copy of the east-west views
# would otherwise merge cleanly.
expect_failure = code=0; $(2) > $(RENAME_SELFTEST)/$(1).txt 2>&1 || code=$$?; \
  if [ $$code -eq $(3) ] && line=$$(grep -m 1 -E '$(4)' $(RENAME_SELFTEST)/$(1).txt); then \
    echo "check-rename-selftest: $(1) failed as expected: $$line"; caught=$$((caught + 1)); \
  else echo "check-rename-selftest: $(1) gave exit $$code without the expected line, see $(RENAME_SELFTEST)/$(1).txt"; fi;

check-rename-selftest:
	@test -f $(RENAME_OUT)/name_map.txt || { echo "check-rename-selftest: $(RENAME_OUT) holds no renamed views"; exit 1; }
	rm -rf $(RENAME_SELFTEST)
	mkdir -p $(addprefix $(RENAME_SELFTEST)/,gds lef netlist merge)
	cp $(RENAME_OUT)/name_map.txt $(RENAME_SELFTEST)/gds/
	cp $(RENAME_OUT)/name_map.txt $(RENAME_SELFTEST)/lef/
	$(RENAME_FAULT) shape $(RENAME_OUT)/xbar_top_ns.gds $(RENAME_SELFTEST)/gds/xbar_top_ns.gds xbar_top_ns
	$(RENAME_FAULT) pin $(RENAME_OUT)/xbar_top_ns.lef $(RENAME_SELFTEST)/lef/xbar_top_ns.lef
	$(RENAME_FAULT) invert $(RENAME_OUT)/slice_group_ns.v $(RENAME_SELFTEST)/netlist/slice_group_ns.v
	$(RENAME_FAULT) shape $(RENAME_SIGNED)/xbar_top.gds $(RENAME_SELFTEST)/merge/xbar_top.gds xbar_top
	@caught=0; \
	$(call expect_failure,moved_shape,$(RENAME_CHECK) $(RENAME_SELFTEST)/gds xbar_top_ns.gds,1,^FAIL gds xbar_top_ns.gds: xbar_top_ns: layer .* XOR) \
	$(call expect_failure,moved_pin,$(RENAME_CHECK) $(RENAME_SELFTEST)/lef xbar_top_ns.lef,1,^FAIL text xbar_top_ns.lef: 1 lines differ) \
	$(call expect_failure,inverted_output,$(call rename_equiv,slice_group,$(RENAME_SELFTEST)/netlist/slice_group_ns.v,$(RENAME_SELFTEST)/equiv),$(RENAME_EQUIV_DIFFERENCE),^slice_group_ns against slice_group: ) \
	$(call expect_failure,unrenamed_merge,$(MERGE_CHECK) $(RENAME_SELFTEST)/merge/xbar_top.gds,1,^FAIL xbar_top has two contents: layer) \
	echo "check-rename-selftest: $$caught of 4 checks failed on their bad input"; \
	test $$caught -eq 4
