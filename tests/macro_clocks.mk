# ============================================================================
# macro_clocks.mk  Register file clock pins at every corner
# ============================================================================

# ---------------------------------------------------------------- settings

# Sign-off's clock pin slew bar applies at the typical corner. The register
# files' own bar is their Liberty's default max transition, 0.227 ns.
MACRO_CLOCKS_PINS          := 36
MACRO_CLOCKS_TYPICAL_LIMIT := 60
MACRO_CLOCKS_LIMIT         := 227

MACRO_CLOCKS_DB      ?= $(BUILD)/final.odb
MACRO_CLOCKS_CORNERS := typical slow fast
MACRO_CLOCKS_SPEFS    = $(foreach corner,$(MACRO_CLOCKS_CORNERS),$(BUILD)/handoff/$(DESIGN_TOP)_$(corner).spef)
MACRO_CLOCKS_REPORT   = $(BUILD)/reports/macro_clocks.txt
MACRO_CLOCKS_BAD     := tests/cases/macro_clocks_bad

.PHONY: check-macro-clocks check-macro-clocks-bad

# $(call macro_clocks_corners,NAME,EDIT) times each corner in a session of
# its own and writes its rows to $(BUILD)/checks/NAME. The layout and its
# parasitics are read as they stand and are no prerequisites, so that a
# build of another release under BUILD_ROOT is never remade from this tree.
define macro_clocks_corners
	@for file in $(MACRO_CLOCKS_DB) $(MACRO_CLOCKS_SPEFS); do \
	  [ -f $$file ] || { echo "$@: FAIL no $$file (make final handoff)"; exit 1; }; \
	done
	@mkdir -p $(BUILD)/checks/$(1) $(BUILD)/logs $(BUILD)/reports
	@for corner in $(MACRO_CLOCKS_CORNERS); do \
	  MACRO_CLOCKS_CORNER=$$corner MACRO_CLOCKS_DB=$(MACRO_CLOCKS_DB) MACRO_CLOCKS_EDIT=$(2) \
	    MACRO_CLOCKS_SPEF=$(BUILD)/handoff/$(DESIGN_TOP)_$$corner.spef \
	    MACRO_CLOCKS_ROWS=$(BUILD)/checks/$(1)/$$corner.txt \
	    $(LAYOUT_RUN) -log $(BUILD)/logs/$(1)_$$corner.log checks/macro_clocks.tcl > /dev/null 2>&1 || \
	    { grep -h -E '^(macro-clocks|Error|\[ERROR)' $(BUILD)/logs/$(1)_$$corner.log; \
	      echo "$@: the $$corner session failed"; exit 1; }; \
	  grep -h '^macro-clocks' $(BUILD)/logs/$(1)_$$corner.log; \
	done
endef

# $(call macro_clocks_merge,NAME,TABLE)
macro_clocks_merge = $(PYTHON) checks/macro_clocks.py --rows $(BUILD)/checks/$(1) --out $(2) \
  --pins $(MACRO_CLOCKS_PINS) --typical-limit $(MACRO_CLOCKS_TYPICAL_LIMIT) --limit $(MACRO_CLOCKS_LIMIT)

# ---------------------------------------------------------------- check

check-macro-clocks:
	$(call macro_clocks_corners,macro_clocks,)
	@rm -f $(MACRO_CLOCKS_REPORT)
	@$(call macro_clocks_merge,macro_clocks,$(MACRO_CLOCKS_REPORT)) > $(BUILD)/checks/macro_clocks/verdict.txt; \
	  status=$$?; \
	  if [ -f $(MACRO_CLOCKS_REPORT) ]; then cat $(MACRO_CLOCKS_REPORT); fi; \
	  cat $(BUILD)/checks/macro_clocks/verdict.txt; \
	  exit $$status

# ---------------------------------------------------------------- bad case

# The case's edit weakens one clock pin's driver before timing; the check
# must fail with each line of its expected.txt
check-macro-clocks-bad:
	$(call macro_clocks_corners,macro_clocks_bad,$(MACRO_CLOCKS_BAD)/edit.tcl)
	@if $(call macro_clocks_merge,macro_clocks_bad,$(BUILD)/checks/macro_clocks_bad/macro_clocks.txt) \
	    > $(BUILD)/checks/macro_clocks_bad/verdict.txt 2>&1; then \
	  echo "check-macro-clocks-bad: the check passed a weak clock driver"; exit 1; \
	fi
	@grep -h 'FAIL' $(BUILD)/checks/macro_clocks_bad/verdict.txt
	@grep -q -v '^#' $(MACRO_CLOCKS_BAD)/expected.txt || \
	  { echo "check-macro-clocks-bad: no expected faults in $(MACRO_CLOCKS_BAD)"; exit 1; }
	@grep -v '^#' $(MACRO_CLOCKS_BAD)/expected.txt | while read -r expected; do \
	  grep -q -F -- "$$expected" $(BUILD)/checks/macro_clocks_bad/verdict.txt || \
	    { echo "check-macro-clocks-bad: no fault '$$expected'"; exit 1; }; \
	done
	@echo "check-macro-clocks-bad: failed as expected"
