# ============================================================================
# Makefile  Gossamer-IVH build from RTL to placement
# ============================================================================

# ---------------------------------------------------------------- settings

DESIGN_JSON ?= design.json
THREADS     ?= 8
PYTHON      ?= python3
BUILD_ROOT  ?= build
FLOW_HOME   ?= /opt/orfs/flow

DESIGN_TOP   := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_FILES    := $(filter-out models/%,$(DESIGN_FILES))

BUILD        := $(BUILD_ROOT)/$(DESIGN_TOP)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SDC_FUNC     := constraints/ivh_hub_func.sdc
SDC_SHIFT    := constraints/ivh_hub_shift.sdc

export PLATFORM_DIR THREADS DESIGN_TOP SDC_FUNC SDC_SHIFT
export BUILD_DIR           = $(BUILD)
export NETLIST             = $(BUILD)/synth.v
export SYNTH_DIR           = $(BUILD)/synth
export SYNTH_FILES         = $(RTL_FILES)
export SYNTH_SDC           = $(SDC_FUNC)
export FLOW_SETTINGS_EXTRA ?=

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: all synth floorplan place report picture ci ci-flow check-floorplan check-floorplan-bad check-flow-bad equiv clean-flow FORCE
all: place

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk

# ---------------------------------------------------------------- content stamps

# A stage reruns when the content of one of its inputs changes. Its stamp
# holds the inputs' sums and is rewritten only when they differ.
define stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(FLOW_SETTINGS_EXTRA)

# ---------------------------------------------------------------- synthesis

synth: $(BUILD)/synth.v

$(BUILD)/synth.md5: $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC_FUNC) FORCE
	$(stamp)

$(BUILD)/synth.v: $(BUILD)/synth.md5
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR) $(BUILD)/logs
	$(SYNTH_RUN) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	tail -4 $(BUILD)/logs/synth.log
	cp $(SYNTH_DIR)/synth.v $@

# ---------------------------------------------------------------- layout stages

# $(call layout_stage,NAME,INPUTS,OUTPUTS)
define layout_stage
$(BUILD)/$(1).md5: flow/$(1).tcl $(FLOW_COMMON) $(2) FORCE
	$$(stamp)

$(BUILD)/$(1).odb $(3) &: $(BUILD)/$(1).md5
	@mkdir -p $(BUILD)/logs
	$$(LAYOUT_RUN) -log $(BUILD)/logs/$(1).log flow/$(1).tcl > /dev/null 2>&1 || \
	  { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
	@grep -h -E '^(floorplan|taps|grid|scan|placement|timing):' $(BUILD)/logs/$(1).log || true
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth.v $(SDC_FUNC)))
$(eval $(call layout_stage,tap,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,pdn,$(BUILD)/tap.odb))
$(eval $(call layout_stage,scan_swap,$(BUILD)/pdn.odb))
$(eval $(call layout_stage,global_place,$(BUILD)/scan_swap.odb $(SDC_FUNC)))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/global_place.odb $(SDC_FUNC),$(BUILD)/scan_stitch.v $(BUILD)/scan_stitch.def))
$(eval $(call layout_stage,detail_place,$(BUILD)/scan_stitch.odb $(SDC_FUNC),$(BUILD)/detail_place.def))

floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/detail_place.odb

# ---------------------------------------------------------------- reports

report: $(BUILD)/detail_place.odb
	$(LAYOUT_RUN) -log $(BUILD)/logs/report.log flow/report.tcl

# The picture comes from OpenROAD itself, which reads the placed DEF
picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/detail_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	  > $(BUILD)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

# ---------------------------------------------------------------- checks

CHECK_DB ?= $(BUILD)/scan_stitch.odb

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(LAYOUT_RUN) -log $(BUILD)/logs/check_floorplan.log flow/check_floorplan.tcl

# The bad case must fail, and fail for each fault that it plants
BAD_CASE := tests/cases/floorplan_bad

check-floorplan-bad: $(CHECK_DB)
	@if CHECK_DB=$(CHECK_DB) CHECK_CASE=$(BAD_CASE)/edit.tcl FLOW_SETTINGS_EXTRA=$(BAD_CASE)/settings.tcl \
	    $(LAYOUT_RUN) -log $(BUILD)/logs/check_floorplan_bad.log flow/check_floorplan.tcl > /dev/null 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	fi
	@grep -v '^#' $(BAD_CASE)/expected.txt | while read -r expected; do \
	  grep -q -F -- "$$expected" $(BUILD)/logs/check_floorplan_bad.log || \
	    { echo "check-floorplan-bad: no fault '$$expected'"; exit 1; }; \
	done
	@echo "check-floorplan-bad: failed as expected"

# Each bad input must stop the floorplan stage with its own fault
FLOW_BAD := tests/cases/flow_bad

check-flow-bad: $(BUILD)/synth.v
	@grep -v '^#' $(FLOW_BAD)/expected.txt | while read -r name fault; do \
	  sdc=$(SDC_FUNC); extra=; \
	  if [ -f $(FLOW_BAD)/$$name.sdc ]; then sdc=$(FLOW_BAD)/$$name.sdc; fi; \
	  if [ -f $(FLOW_BAD)/$$name.tcl ]; then extra=$(FLOW_BAD)/$$name.tcl; fi; \
	  mkdir -p $(BUILD)/flow_bad/$$name; \
	  if BUILD_DIR=$(BUILD)/flow_bad/$$name SDC_FUNC=$$sdc FLOW_SETTINGS_EXTRA=$$extra \
	      $(LAYOUT_RUN) -log $(BUILD)/flow_bad/$$name/floorplan.log flow/floorplan.tcl > /dev/null 2>&1; then \
	    echo "check-flow-bad: $$name passed the floorplan"; exit 1; \
	  fi; \
	  grep -q -F -- "$$fault" $(BUILD)/flow_bad/$$name/floorplan.log || \
	    { echo "check-flow-bad: $$name failed without '$$fault'"; exit 1; }; \
	  echo "check-flow-bad: $$name stopped as expected"; \
	done

equiv: $(BUILD)/equiv/pass

# The continuous integration run
ci: ci-flow

ci-flow: $(BUILD)/scan_stitch.odb
	$(MAKE) check-floorplan CHECK_DB=$(BUILD)/scan_stitch.odb
	$(MAKE) check-floorplan-bad CHECK_DB=$(BUILD)/scan_stitch.odb
	$(MAKE) check-flow-bad
	$(MAKE) equiv

clean-flow:
	rm -rf $(BUILD)
