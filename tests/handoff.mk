# ============================================================================
# handoff.mk  Checks of the routed netlist and the hand-off views
# ============================================================================

# ---------------------------------------------------------------- settings

VIEWS_DIR        = $(BUILD)/handoff
MODELS_DIR       = $(BUILD)/timing_models
HANDOFF_CHECKS   = $(BUILD)/handoff_checks
HANDOFF_TIMEOUT ?= 900
LIMITS_FILE     := signoff/$(DESIGN_TOP).limits.toml

.PHONY: bench-netlist bench-netlist-bad check-lef-pins check-lef-pins-bad \
  handoff-compare handoff-compare-bad handoff-compare-derate-bad handoff-sdc-check handoff-sdc-check-bad \
  check-gds-repeat check-gds-repeat-bad

# ---------------------------------------------------------------- testbench on the routed netlist

# The latency and workload runs in zero-delay gate simulation, with the
# kit's cell models as libraries and the bench's own clock gate model
BENCH_NETLIST       ?= $(BUILD)/final.v
BENCH_NETLIST_TESTS   := latency workload
BENCH_NETLIST_FIGURES := latency workload
BENCH_NETLIST_BAD   := tests/cases/bench_netlist_bad

# $(call bench_netlist_run,NAME,OPTIONS)
bench_netlist_run = $(PYTHON) tests/bench_netlist.py --name $(1) --netlist $(BENCH_NETLIST) \
  --out $(HANDOFF_CHECKS)/$(1) --tests $(BENCH_NETLIST_TESTS) --figures $(BENCH_NETLIST_FIGURES) --design $(DESIGN_JSON) --limits $(LIMITS_FILE) \
  --timeout $(HANDOFF_TIMEOUT) --sources $(CHECK_MACROS) $(BENCH_CELLS) $(BENCH_SOURCES) $(2) \
  -- $(call CHECK_SIM_RUN,$(HANDOFF_CHECKS)/$(1)/files.f,$(CHECK_KIT),$(BENCH_TOP))

bench-netlist: $(BENCH_NETLIST)
	@$(call bench_netlist_run,bench-netlist)

bench-netlist-bad: $(BENCH_NETLIST)
	@$(call bench_netlist_run,bench-netlist-bad,--edit $(BENCH_NETLIST_BAD)/edit.sed --expect $(BENCH_NETLIST_BAD)/expected.txt)

# ---------------------------------------------------------------- abstract pins

# Every signal pin of the abstract on its edge, layer and place in the
# pin order; the bad case is an edited copy of the built abstract
LEF_PINS     ?= $(VIEWS_DIR)/$(DESIGN_TOP).lef
LEF_PINS_BAD := tests/cases/lef_pins_bad

check-lef-pins: $(LEF_PINS)
	@$(PYTHON) checks/lef_pins.py $(LEF_PINS)

check-lef-pins-bad: $(LEF_PINS)
	@mkdir -p $(HANDOFF_CHECKS)/check-lef-pins-bad
	@sed -E -z -f $(LEF_PINS_BAD)/edit.sed $(LEF_PINS) > $(HANDOFF_CHECKS)/check-lef-pins-bad/abstract.lef
	@if cmp -s $(LEF_PINS) $(HANDOFF_CHECKS)/check-lef-pins-bad/abstract.lef; then \
	  echo "check-lef-pins-bad: the edit changed nothing"; exit 1; \
	fi
	@if $(PYTHON) checks/lef_pins.py $(HANDOFF_CHECKS)/check-lef-pins-bad/abstract.lef \
	    > $(HANDOFF_CHECKS)/check-lef-pins-bad/check.log 2>&1; then \
	  echo "check-lef-pins-bad: the check passed a bad abstract"; exit 1; \
	fi
	@grep -q -v '^#' $(LEF_PINS_BAD)/expected.txt || { echo "check-lef-pins-bad: no expected faults in $(LEF_PINS_BAD)"; exit 1; }
	@grep -v '^#' $(LEF_PINS_BAD)/expected.txt | while read -r expected; do \
	  grep -q -F -- "$$expected" $(HANDOFF_CHECKS)/check-lef-pins-bad/check.log || \
	    { echo "check-lef-pins-bad: no fault '$$expected'"; exit 1; }; \
	done
	@grep -h 'FAIL' $(HANDOFF_CHECKS)/check-lef-pins-bad/check.log
	@echo "check-lef-pins-bad: failed as expected"

# ---------------------------------------------------------------- timing views against flat timing

# Each corner's view against flat timing of the routed netlist with that
# corner's parasitics, one corner a session. The flat constraints are the
# functional ones without the input driver, as the views were written,
# and every arc of the view, clock to output and clock tree arcs included,
# must match flat timing under the block's derate as it stands. The views
# come from the router's own timer, which takes some conditional cell arcs
# up to 6 ps slower than OpenSTA, so an arc may be 10 ps off. At SS every
# clock to output arc of a view without the derate is 15 ps or more off.
COMPARE_CORNERS   ?= slow fast
COMPARE_TOLERANCE ?= 10
COMPARE_NETLIST   ?= $(BUILD)/final.v
COMPARE_BAD       := tests/cases/handoff_compare_bad

# $(call flat_timing,CORNER,OUTPUT FOLDER)
flat_timing = FLAT_CORNER=$(1) FLAT_OUT=$(2)/flat_$(1).txt FLAT_NETLIST=$(COMPARE_NETLIST) \
  FLAT_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_$(1).spef FLAT_SDC=$(2)/flat.sdc \
  timeout $(HANDOFF_TIMEOUT) sta -no_init -no_splash -threads $(THREADS) -exit checks/handoff_flat.tcl \
  > $(2)/flat_$(1).log 2>&1 || { grep -h -E '^(Error|handoff)' $(2)/flat_$(1).log; echo "flat timing at $(1) failed"; exit 1; }

# $(call view_compare,VIEW,FLAT CORNER,OUTPUT FOLDER)
view_compare = $(PYTHON) checks/handoff_compare.py --view $(1) \
  --flat $(3)/flat_$(2).txt --cell $(DESIGN_TOP) --corner $(2) \
  --tolerance $(COMPARE_TOLERANCE) --table $(3)/compare_$(2).txt

handoff-compare: $(COMPARE_NETLIST) $(foreach corner,$(COMPARE_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib)
	@mkdir -p $(HANDOFF_CHECKS)/handoff-compare
	@grep -v '^set_driving_cell' $(SDC_FUNC) > $(HANDOFF_CHECKS)/handoff-compare/flat.sdc
	@status=0; \
	for corner in $(COMPARE_CORNERS); do \
	  ( $(call flat_timing,$$corner,$(HANDOFF_CHECKS)/handoff-compare) ) || { status=1; continue; }; \
	  $(call view_compare,$(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.lib,$$corner,$(HANDOFF_CHECKS)/handoff-compare) || status=1; \
	done; \
	exit $$status

# The slow view against flat timing at the fast corner stands for a view
# that took another corner's delays
handoff-compare-bad: $(COMPARE_NETLIST) $(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib
	@mkdir -p $(HANDOFF_CHECKS)/handoff-compare-bad
	@grep -v '^set_driving_cell' $(SDC_FUNC) > $(HANDOFF_CHECKS)/handoff-compare-bad/flat.sdc
	@$(call flat_timing,fast,$(HANDOFF_CHECKS)/handoff-compare-bad)
	@if $(call view_compare,$(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib,fast,$(HANDOFF_CHECKS)/handoff-compare-bad) \
	    > $(HANDOFF_CHECKS)/handoff-compare-bad/compare.log 2>&1; then \
	  echo "handoff-compare-bad: the comparison passed a view of the wrong corner"; exit 1; \
	fi
	@grep -q -v '^#' $(COMPARE_BAD)/expected.txt || { echo "handoff-compare-bad: no expected faults in $(COMPARE_BAD)"; exit 1; }
	@grep -v '^#' $(COMPARE_BAD)/expected.txt | while read -r expected; do \
	  grep -q -F -- "$$expected" $(HANDOFF_CHECKS)/handoff-compare-bad/compare.log || \
	    { echo "handoff-compare-bad: no fault '$$expected'"; exit 1; }; \
	done
	@grep -h -E 'FAIL|largest' $(HANDOFF_CHECKS)/handoff-compare-bad/compare.log | tail -4
	@echo "handoff-compare-bad: failed as expected"

# The writer's own slow view, before the derate is put on its clock to
# output and clock tree arcs, must fail on those arcs and on no check arc
COMPARE_DERATE_BAD := tests/cases/handoff_compare_derate_bad

handoff-compare-derate-bad: $(COMPARE_NETLIST) $(MODELS_DIR)/$(DESIGN_TOP)_slow.lib
	@mkdir -p $(HANDOFF_CHECKS)/handoff-compare-derate-bad
	@grep -v '^set_driving_cell' $(SDC_FUNC) > $(HANDOFF_CHECKS)/handoff-compare-derate-bad/flat.sdc
	@$(call flat_timing,slow,$(HANDOFF_CHECKS)/handoff-compare-derate-bad)
	@if $(call view_compare,$(MODELS_DIR)/$(DESIGN_TOP)_slow.lib,slow,$(HANDOFF_CHECKS)/handoff-compare-derate-bad) \
	    > $(HANDOFF_CHECKS)/handoff-compare-derate-bad/compare.log 2>&1; then \
	  echo "handoff-compare-derate-bad: the comparison passed a view without the derate"; exit 1; \
	fi
	@grep -q -v '^#' $(COMPARE_DERATE_BAD)/expected.txt || \
	  { echo "handoff-compare-derate-bad: no expected faults in $(COMPARE_DERATE_BAD)"; exit 1; }
	@grep -v '^#' $(COMPARE_DERATE_BAD)/expected.txt | while read -r expected; do \
	  grep -q -F -- "$$expected" $(HANDOFF_CHECKS)/handoff-compare-derate-bad/compare.log || \
	    { echo "handoff-compare-derate-bad: no fault '$$expected'"; exit 1; }; \
	done
	@if grep -E 'FAIL .* (setup|hold):' $(HANDOFF_CHECKS)/handoff-compare-derate-bad/compare.log; then \
	  echo "handoff-compare-derate-bad: a check arc failed too, so the case tests more than the derate"; exit 1; \
	fi
	@grep -h -E 'FAIL|largest' $(HANDOFF_CHECKS)/handoff-compare-derate-bad/compare.log | tail -4
	@echo "handoff-compare-derate-bad: failed as expected"

# ---------------------------------------------------------------- hand-off constraints

# Each mode's constraints in a fresh session of the hand-off netlist, one
# corner's parasitics and that corner's Liberty alone
SDC_CHECK_MODES   ?= func shift
SDC_CHECK_CORNERS ?= slow fast
SDC_CHECK_BAD     := tests/cases/handoff_sdc_bad

# $(call sdc_check,MODE,CORNER,CONSTRAINTS,OUTPUT FOLDER)
sdc_check = mkdir -p $(4) && CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(3) CHECK_SCRATCH=$(4) HANDOFF_DIR=$(VIEWS_DIR) \
  timeout $(HANDOFF_TIMEOUT) sta -no_init -no_splash -threads $(THREADS) -exit checks/handoff_sdc.tcl \
  > $(4)/check.log 2>&1 && grep -q "^handoff-sdc: $(1) $(2): PASS" $(4)/check.log

handoff-sdc-check: $(foreach mode,$(SDC_CHECK_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc) \
  $(foreach corner,$(SDC_CHECK_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef)
	@status=0; \
	for mode in $(SDC_CHECK_MODES); do \
	  for corner in $(SDC_CHECK_CORNERS); do \
	    folder=$(HANDOFF_CHECKS)/handoff-sdc-check/$$mode-$$corner; \
	    $(call sdc_check,$$mode,$$corner,$(VIEWS_DIR)/$(DESIGN_TOP)_$$mode.sdc,$$folder) || status=1; \
	    grep -h '^handoff-sdc' $$folder/check.log || { tail -5 $$folder/check.log; status=1; }; \
	  done; \
	done; \
	exit $$status

handoff-sdc-check-bad: $(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc
	@mkdir -p $(HANDOFF_CHECKS)/handoff-sdc-check-bad
	@sed -E -f $(SDC_CHECK_BAD)/edit.sed $(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc \
	  > $(HANDOFF_CHECKS)/handoff-sdc-check-bad/func.sdc
	@if cmp -s $(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc $(HANDOFF_CHECKS)/handoff-sdc-check-bad/func.sdc; then \
	  echo "handoff-sdc-check-bad: the edit changed nothing"; exit 1; \
	fi
	@if $(call sdc_check,func,slow,$(HANDOFF_CHECKS)/handoff-sdc-check-bad/func.sdc,$(HANDOFF_CHECKS)/handoff-sdc-check-bad); then \
	  echo "handoff-sdc-check-bad: the check passed bad constraints"; exit 1; \
	fi
	@grep -q -v '^#' $(SDC_CHECK_BAD)/expected.txt || { echo "handoff-sdc-check-bad: no expected faults in $(SDC_CHECK_BAD)"; exit 1; }
	@grep -v '^#' $(SDC_CHECK_BAD)/expected.txt | while read -r expected; do \
	  grep -q -F -- "$$expected" $(HANDOFF_CHECKS)/handoff-sdc-check-bad/check.log || \
	    { echo "handoff-sdc-check-bad: no fault '$$expected'"; exit 1; }; \
	done
	@grep -h 'FAIL' $(HANDOFF_CHECKS)/handoff-sdc-check-bad/check.log
	@echo "handoff-sdc-check-bad: failed as expected"

# ---------------------------------------------------------------- GDS repeatability

# The final DEF streamed twice must give the same bytes. The bad case
# streams one copy with the dates of writing, so the first difference must
# lie in the library's dates (bytes 11 to 34, after the header record).
GDS_REPEAT_DEF ?= $(BUILD)/final.def
GDS_REPEAT      = $(HANDOFF_CHECKS)/check-gds-repeat
GDS_REPEAT_BAD  = $(HANDOFF_CHECKS)/check-gds-repeat-bad

# $(call gds_twice,FOLDER,FIRST,SECOND,SETTING OF THE SECOND)
gds_twice = mkdir -p $(1) && rm -f $(1)/$(2).gds $(1)/$(3).gds && \
  { $(call gds_stream,$(GDS_REPEAT_DEF),$(1)/$(2).gds,$(1)/$(2).log) || \
    { tail -5 $(1)/$(2).log; echo "$@: the stream to $(2).gds failed"; exit 1; }; } && \
  { $(4) $(call gds_stream,$(GDS_REPEAT_DEF),$(1)/$(3).gds,$(1)/$(3).log) || \
    { tail -5 $(1)/$(3).log; echo "$@: the stream to $(3).gds failed"; exit 1; }; } && \
  { { test -s $(1)/$(2).gds && test -s $(1)/$(3).gds; } || { echo "$@: a stream is empty"; exit 1; }; } && \
  sha256sum $(1)/$(2).gds $(1)/$(3).gds

check-gds-repeat: $(GDS_REPEAT_DEF) flow/stream_gds.py
	@$(call gds_twice,$(GDS_REPEAT),first,second,)
	@cmp $(GDS_REPEAT)/first.gds $(GDS_REPEAT)/second.gds || \
	  { echo "check-gds-repeat: FAIL two streams of $(GDS_REPEAT_DEF) differ"; exit 1; }
	@echo "check-gds-repeat: PASS two streams of $(GDS_REPEAT_DEF) are identical, $$(stat -c %s $(GDS_REPEAT)/first.gds) bytes"

check-gds-repeat-bad: $(GDS_REPEAT_DEF) flow/stream_gds.py
	@$(call gds_twice,$(GDS_REPEAT_BAD),fixed,dated,GDS_TIMESTAMPS=1)
	@cmp $(GDS_REPEAT_BAD)/fixed.gds $(GDS_REPEAT_BAD)/dated.gds > $(GDS_REPEAT_BAD)/cmp.log 2>&1; status=$$?; \
	cat $(GDS_REPEAT_BAD)/cmp.log; \
	if [ $$status = 0 ]; then echo "check-gds-repeat-bad: the comparison passed two different streams"; exit 1; fi; \
	if [ $$status != 1 ]; then echo "check-gds-repeat-bad: cmp could not compare the streams"; exit 1; fi; \
	byte=$$(sed -n -E 's/.* differ: (byte|char) ([0-9]+),.*/\2/p' $(GDS_REPEAT_BAD)/cmp.log); \
	if [ -z "$$byte" ] || [ $$byte -lt 11 ] || [ $$byte -gt 34 ]; then \
	  echo "check-gds-repeat-bad: the first difference lies outside the library's dates"; exit 1; \
	fi; \
	echo "check-gds-repeat-bad: failed as expected, first difference at byte $$byte, in the library's dates"
