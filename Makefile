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

.PHONY: all synth floorplan place cts route eco final gds handoff signoff report picture ci ci-flow \
  check-floorplan check-floorplan-bad check-flow-bad equiv check-equiv-bad clean-flow FORCE
all: final

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include tests/checks.mk
-include tests/decap.mk
-include tests/handoff.mk
-include tests/power.mk
-include tests/macro_clocks.mk
-include formal/formal.mk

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
	@grep -h -E '^(floorplan|taps|grid|scan|placement|timing|clocks|route|eco|finish):' $(BUILD)/logs/$(1).log || true
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth.v $(SDC_FUNC)))
$(eval $(call layout_stage,tap,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,pdn,$(BUILD)/tap.odb))
$(eval $(call layout_stage,scan_swap,$(BUILD)/pdn.odb))
$(eval $(call layout_stage,global_place,$(BUILD)/scan_swap.odb $(SDC_FUNC)))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/global_place.odb $(SDC_FUNC),$(BUILD)/scan_stitch.v $(BUILD)/scan_stitch.def))
$(eval $(call layout_stage,detail_place,$(BUILD)/scan_stitch.odb $(SDC_FUNC),$(BUILD)/detail_place.def))

$(eval $(call layout_stage,cts,$(BUILD)/detail_place.odb $(SDC_FUNC) $(SDC_SHIFT)))
$(eval $(call layout_stage,route,$(BUILD)/cts.odb $(SDC_FUNC) $(SDC_SHIFT),$(BUILD)/route.def))
$(eval $(call layout_stage,eco,$(BUILD)/route.odb $(SDC_FUNC) $(SDC_SHIFT)))

floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/detail_place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb

# ---------------------------------------------------------------- final layout

# The final database, DEF and netlist come from the ECO stage's database;
# the DEF is written before any extraction touches the wires.
FINAL := $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v

$(BUILD)/finish.md5: flow/finish.tcl $(FLOW_COMMON) $(BUILD)/eco.odb FORCE
	$(stamp)

$(FINAL) &: $(BUILD)/finish.md5
	@mkdir -p $(BUILD)/logs
	$(LAYOUT_RUN) -log $(BUILD)/logs/finish.log flow/finish.tcl > /dev/null 2>&1 || \
	  { tail -30 $(BUILD)/logs/finish.log; exit 1; }
	@grep -h -E '^(timing|clocks|finish):' $(BUILD)/logs/finish.log || true

# The GDS merges the kit's cell layouts into the routed DEF. The register
# files ship no layout and stay empty cells.
PYTHON_EXE   ?= /opt/eda/bin/python3
GDS_CELLS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY    := fakeregfile_.*
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# $(call gds_stream,DEF,GDS,LOG)
gds_stream = GDS_DEF=$(1) GDS_OUT=$(2) GDS_CELLS="$(GDS_CELLS)" GDS_EMPTY='$(GDS_EMPTY)' \
  GDS_LEFS="$(GDS_LEFS)" $(PYTHON_EXE) flow/stream_gds.py > $(3) 2>&1

$(BUILD)/final.gds: $(BUILD)/final.def flow/stream_gds.py
	$(call gds_stream,$<,$@,$(BUILD)/logs/gds.log) || \
	  { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@grep -h -E '^gds:' $(BUILD)/logs/gds.log || true

$(BUILD)/final.png: $(BUILD)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	  > $(BUILD)/logs/final_picture.log 2>&1 || { tail -20 $(BUILD)/logs/final_picture.log; exit 1; }

final: $(FINAL) $(BUILD)/final.gds $(BUILD)/final.png

# The README's picture, committed, comes from this target
doc/layout.png: $(BUILD)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(BUILD)/cells.png PICTURE_CELLS_ONLY=1 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	  > $(BUILD)/logs/readme_picture.log 2>&1 || { tail -20 $(BUILD)/logs/readme_picture.log; exit 1; }
	convert $(BUILD)/cells.png -resize 900x -colors 64 $@

readme-picture: doc/layout.png
gds: $(BUILD)/final.gds

# ---------------------------------------------------------------- hand-off views

# Each corner's timing view and parasitics come from a session of their own,
# so that no corner's delays leak into another's view.
HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_VIEWS   := $(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).v \
                   $(HANDOFF)/$(DESIGN_TOP)_func.sdc $(HANDOFF)/$(DESIGN_TOP)_shift.sdc
HANDOFF_TIMING  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_TOP)_$(corner).lib $(HANDOFF)/$(DESIGN_TOP)_$(corner).spef)

# The timing views are written from the functional constraints without
# the input driver, which the view would else count into every arc.
$(HANDOFF)/model.sdc: $(SDC_FUNC)
	@mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_VIEWS) &: $(FINAL) flow/handoff_views.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF) $(BUILD)/logs
	HANDOFF_DIR=$(HANDOFF) $(LAYOUT_RUN) -log $(BUILD)/logs/handoff_views.log flow/handoff_views.tcl > /dev/null 2>&1 || \
	  { tail -30 $(BUILD)/logs/handoff_views.log; exit 1; }

# The writer's own view keeps its clock to output and clock tree arcs
# without the derate, so the hand-off view is that file with the block's
# factors put on them.
HANDOFF_MODELS := $(BUILD)/timing_models

$(HANDOFF)/$(DESIGN_TOP)_%.lib $(HANDOFF)/$(DESIGN_TOP)_%.spef $(HANDOFF_MODELS)/$(DESIGN_TOP)_%.lib: \
  $(FINAL) $(HANDOFF)/model.sdc flow/handoff_timing.tcl flow/derate_view.py $(FLOW_COMMON)
	@mkdir -p $(HANDOFF) $(HANDOFF_MODELS) $(BUILD)/logs
	HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF)/model.sdc \
	  HANDOFF_MODEL=$(HANDOFF_MODELS)/$(DESIGN_TOP)_$*.lib \
	  $(LAYOUT_RUN) -log $(BUILD)/logs/handoff_$*.log flow/handoff_timing.tcl > /dev/null 2>&1 || \
	  { tail -30 $(BUILD)/logs/handoff_$*.log; exit 1; }
	@grep -h -E '^handoff:' $(BUILD)/logs/handoff_$*.log || true
	$(PYTHON) flow/derate_view.py --model $(HANDOFF_MODELS)/$(DESIGN_TOP)_$*.lib --sdc $(HANDOFF)/model.sdc \
	  --out $(HANDOFF)/$(DESIGN_TOP)_$*.lib

handoff: $(HANDOFF_VIEWS) $(HANDOFF_TIMING) $(BUILD)/final.gds
	cp $(BUILD)/final.gds $(HANDOFF)/$(DESIGN_TOP).gds

# Each interface's largest register-to-pin distance, setup slack at the
# slow corner and hold slack at the fast one, on the hand-off parasitics
.PHONY: port-report
port-report: $(FINAL) $(HANDOFF_TIMING) flow/port_report.tcl
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	HANDOFF_DIR=$(HANDOFF) $(LAYOUT_RUN) -log $(BUILD)/logs/port_report.log flow/port_report.tcl > /dev/null 2>&1 || \
	  { tail -30 $(BUILD)/logs/port_report.log; exit 1; }
	@cat $(BUILD)/reports/ports.txt

# ---------------------------------------------------------------- sign-off

# A clean rebuild of release 3.0's layout for the frozen pin order and the
# pin comparison, and
# of this build to GDS and its views, then the sign-off command and the
# project's own scripts. Every script runs whatever the command found, and
# the target fails if any failed. The command's cores are held to THREADS:
# the testbench compiles to one coroutine of 420,000 lines, and its planted
# faults built at once on every core ran this machine's 47 GB out of memory.
SIGNOFF_CONFIG  ?= signoff/$(DESIGN_TOP)_deep.toml
SIGNOFF_ARGS    ?=
SIGNOFF_SCRIPTS ?= check-scan check-scan-bad check-reset-x check-reset-x-bad check-slvt check-slvt-bad \
                   check-floorplan check-floorplan-bad check-bus-plan check-bus-plan-bad \
                   equiv check-equiv-bad bench-netlist bench-netlist-bad \
                   check-lef-pins check-lef-pins-bad check-pin-offsets check-pin-offsets-bad \
                   handoff-sdc-check handoff-sdc-check-bad \
                   handoff-compare handoff-compare-bad handoff-compare-derate-bad port-report \
                   decap-capacitance decap-capacitance-bad decap-total decap-total-bad check-gds-repeat check-gds-repeat-bad \
                   check-ir-rails check-ir-rails-bad check-source check-source-bad check-macro-clocks check-macro-clocks-bad \
                   power-groups power-groups-bad power-groups-backlog power-groups-backlog-bad \
                   power-groups-release30 gate-slack gate-slack-release30 formal

signoff:
	$(MAKE) clean-flow
	$(MAKE) release30-layout
	$(MAKE) final handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: $$target"; \
	  $(MAKE) $$target CHECK_RESET_NETLISTS="$(BUILD)/synth.v $(BUILD)/scan_stitch.v $(BUILD)/final.v" \
	    SLVT_DEF=$(BUILD)/final.def || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------- continuous integration

# The sign-off groups that need no layout, the flow through global
# placement with its checks, the equivalence proof and its bad case, the
# placed design's own checks, and the early sign-off on the placed DEF.
# The sign-off command takes --release only for a whole run, so the
# configuration lists no extra bench: the mutants check then counts the
# design file's testbench alone, as a release does, against the same bars.
ci:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants
	$(MAKE) check-source check-source-bad
	$(MAKE) ci-flow
	$(MAKE) place
	$(MAKE) check-slvt check-slvt-bad SLVT_DEF=$(BUILD)/detail_place.def
	$(MAKE) check-scan check-scan-bad check-reset-x check-reset-x-bad
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/detail_place.def

# ---------------------------------------------------------------- rail drops

# Sign-off holds both rails to one bar; the VSS bar of the specification is
# read from its report
IR_REPORT ?= $(BUILD_ROOT)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/report.json
IR_BAD    := tests/cases/ir_rails_bad/report.json

.PHONY: check-ir-rails check-ir-rails-bad

check-ir-rails:
	$(PYTHON) checks/ir_rails.py $(IR_REPORT)

check-ir-rails-bad:
	@if $(PYTHON) checks/ir_rails.py $(IR_BAD) > /dev/null; then \
	  echo "check-ir-rails-bad: the check passed a VSS drop over its bar"; exit 1; \
	fi
	@echo "check-ir-rails-bad: failed as expected"

# ---------------------------------------------------------------- SLVT share

SLVT_DEF ?= $(BUILD)/final.def
SLVT_BAD := tests/cases/slvt_over.def

.PHONY: check-slvt check-slvt-bad

check-slvt: $(SLVT_DEF)
	$(PYTHON) checks/slvt_share.py $(SLVT_DEF)

check-slvt-bad:
	@if $(PYTHON) checks/slvt_share.py $(SLVT_BAD) > /dev/null; then \
	  echo "check-slvt-bad: the check passed a design over the limit"; exit 1; \
	fi
	@echo "check-slvt-bad: failed as expected"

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
ci-flow: $(BUILD)/scan_stitch.odb
	$(MAKE) check-floorplan CHECK_DB=$(BUILD)/scan_stitch.odb
	$(MAKE) check-floorplan-bad CHECK_DB=$(BUILD)/scan_stitch.odb
	$(MAKE) check-flow-bad
	$(MAKE) equiv
	$(MAKE) check-equiv-bad

clean-flow:
	rm -rf $(BUILD)

# ---------------------------------------------------------------- release 3.0's layout

# The deep-ingress build keeps release 3.0's pin order and every west and east
# pin's layer and place along its edge. That layout and its abstract are
# rebuilt from a clean clone of release 3.0's commit, in an environment of
# its own, so that sign-off's frozen check and the pin comparison read them.
RELEASE30_COMMIT := 144e40a
RELEASE30        := $(BUILD_ROOT)/release30
RELEASE30_DEF    := $(RELEASE30)/layout/ivh_hub/final.def
RELEASE30_LEF    := $(RELEASE30)/layout/ivh_hub/handoff/ivh_hub.lef

.PHONY: release30-layout
release30-layout: $(RELEASE30_DEF)

$(RELEASE30_DEF) $(RELEASE30_LEF) &:
	rm -rf $(RELEASE30)
	mkdir -p $(RELEASE30)
	git clone -q --no-checkout . $(RELEASE30)/source
	git -C $(RELEASE30)/source checkout -q $(RELEASE30_COMMIT)
	cd $(RELEASE30)/source && env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp \
	  FLOW_HOME=$(FLOW_HOME) PDK_ROOT="$${PDK_ROOT:-/opt/pdk}" \
	  make final $(abspath $(RELEASE30_LEF)) THREADS=$(THREADS) BUILD_ROOT=$(abspath $(RELEASE30))/layout \
	  > $(abspath $(RELEASE30))/build.log 2>&1 || { tail -20 $(RELEASE30)/build.log; exit 1; }
	@echo "release30-layout: release 3.0 ($(RELEASE30_COMMIT)) rebuilt to $(RELEASE30_DEF)"

# ---------------------------------------------------------------- gate enables

# Worst setup slack at SS at the enables of the register files' read and
# write clock gates, by group, for this layout and for release 3.0's
.PHONY: gate-slack gate-slack-release30
gate_slack_run = THREADS=$(THREADS) BUILD_DIR=$(1) GATE_SLACK_DIR=$(BUILD)/gate_slack/$(2) \
  GATE_SLACK_REPORT=$(BUILD)/reports/$(2).txt $(LAYOUT_RUN) -log $(BUILD)/logs/$(2).log flow/gate_slack.tcl > /dev/null 2>&1 || \
  { tail -5 $(BUILD)/logs/$(2).log; exit 1; }

gate-slack: $(FINAL) flow/gate_slack.tcl
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@$(call gate_slack_run,$(BUILD),gate_slack)
	@cat $(BUILD)/reports/gate_slack.txt

gate-slack-release30: $(RELEASE30_DEF) flow/gate_slack.tcl
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@$(call gate_slack_run,$(RELEASE30)/layout/ivh_hub,gate_slack_release30)
	@cat $(BUILD)/reports/gate_slack_release30.txt

# ---------------------------------------------------------------- release 3.0's power

# Both runs on release 3.0's routed layout, rebuilt from its commit, with
# its typical parasitics written by its own flow and its ingress capacity
# of 66 messages
RELEASE30_POWER_SPEF := $(RELEASE30)/layout/ivh_hub/handoff/ivh_hub_typical.spef

$(RELEASE30_POWER_SPEF): $(RELEASE30_DEF)
	cd $(RELEASE30)/source && env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp \
	  FLOW_HOME=$(FLOW_HOME) PDK_ROOT="$${PDK_ROOT:-/opt/pdk}" \
	  make $(abspath $@) THREADS=$(THREADS) BUILD_ROOT=$(abspath $(RELEASE30))/layout \
	  > $(abspath $(RELEASE30))/power_spef.log 2>&1 || { tail -20 $(RELEASE30)/power_spef.log; exit 1; }

.PHONY: power-groups-release30
power-groups-release30: $(RELEASE30_POWER_SPEF)
	$(MAKE) power-groups power-groups-backlog POWER_LAYOUT=$(abspath $(RELEASE30))/layout/ivh_hub \
	  POWER_SPEF=$(abspath $(RELEASE30_POWER_SPEF)) POWER_EXTRA=+ingress_capacity=66 \
	  POWER_DIR=$(BUILD)/power_release30 POWER_BACKLOG_DIR=$(BUILD)/power_backlog_release30 \
	  POWER_REPORT=$(BUILD)/reports/power_groups_release30.txt \
	  POWER_BACKLOG_REPORT=$(BUILD)/reports/power_groups_backlog_release30.txt

# ---------------------------------------------------------------- sources of release 3.0

# rtl/ is release 3.0's but for the deeper ingress and the register
# bridge's mend, whose difference is written out in the expected file; the
# bad case compares with release 2.0.1's RTL, whose difference must not match
SOURCE_BAD_COMMIT := f7705e4
SOURCE_EXPECTED   := tests/cases/source/rtl_from_release30.diff

.PHONY: check-source check-source-bad
check-source:
	@tests/source_check.sh $(RELEASE30_COMMIT) $(SOURCE_EXPECTED)

check-source-bad:
	@tests/source_check.sh $(SOURCE_BAD_COMMIT) $(SOURCE_EXPECTED) bad

# ---------------------------------------------------------------- west and east pins

# Every west and east pin on release 3.0's layer and place along its edge,
# and the south pins in its order; the bad case moves one east pin a
# track, puts a west pin on the other layer and swaps two south pins
PIN_OFFSETS_LEF ?= $(HANDOFF)/$(DESIGN_TOP).lef
PIN_OFFSETS_BAD := tests/cases/pin_offsets_bad

.PHONY: check-pin-offsets check-pin-offsets-bad
check-pin-offsets: $(RELEASE30_LEF) $(PIN_OFFSETS_LEF)
	@$(PYTHON) checks/pin_offsets.py $(RELEASE30_LEF) $(PIN_OFFSETS_LEF)

check-pin-offsets-bad: $(RELEASE30_LEF) $(PIN_OFFSETS_LEF)
	@mkdir -p $(BUILD)/checks
	@sed -E -z -f $(PIN_OFFSETS_BAD)/edit.sed $(PIN_OFFSETS_LEF) > $(BUILD)/checks/pin_offsets_bad.lef
	@if cmp -s $(PIN_OFFSETS_LEF) $(BUILD)/checks/pin_offsets_bad.lef; then \
	  echo "check-pin-offsets-bad: the edit changed nothing"; exit 1; \
	fi
	@if $(PYTHON) checks/pin_offsets.py $(RELEASE30_LEF) $(BUILD)/checks/pin_offsets_bad.lef \
	    > $(BUILD)/checks/pin_offsets_bad.log 2>&1; then \
	  echo "check-pin-offsets-bad: the check passed a bad abstract"; exit 1; \
	fi
	@grep -q -v '^#' $(PIN_OFFSETS_BAD)/expected.txt || { echo "check-pin-offsets-bad: no expected faults"; exit 1; }
	@grep -v '^#' $(PIN_OFFSETS_BAD)/expected.txt | while read -r expected; do \
	  grep -q -F -- "$$expected" $(BUILD)/checks/pin_offsets_bad.log || \
	    { echo "check-pin-offsets-bad: no fault '$$expected'"; exit 1; }; \
	done
	@grep -h 'FAIL' $(BUILD)/checks/pin_offsets_bad.log
	@echo "check-pin-offsets-bad: failed as expected"

# ---------------------------------------------------------------- bus plan

# The bus plan against the routed design, its figures rewritten from it,
# and a wrong copy of its tables that the check must fail on each fault
.PHONY: check-bus-plan check-bus-plan-bad bus-plan-table

BUS_PLAN_DB      ?= $(BUILD)/final.odb
BUS_PLAN_DOC     := doc/bus_plan.rst
BUS_PLAN_BAD     := tests/cases/bus_plan_bad
BUS_PLAN_TIMEOUT := 900

# $(call bus_plan_run,MODE,DOCUMENT,LOG)
bus_plan_run = BUS_PLAN_MODE=$(1) BUS_PLAN_DOC=$(2) BUS_PLAN_DB=$(BUS_PLAN_DB) \
  timeout $(BUS_PLAN_TIMEOUT) $(LAYOUT_RUN) -log $(3) checks/bus_plan.tcl > /dev/null 2>&1

check-bus-plan: $(BUS_PLAN_DB)
	@mkdir -p $(BUILD)/logs
	@$(call bus_plan_run,check,$(BUS_PLAN_DOC),$(BUILD)/logs/bus_plan.log) || \
	  { grep -h -E '^(bus-plan:|Error)' $(BUILD)/logs/bus_plan.log; echo "check-bus-plan: failed"; exit 1; }
	@grep -h '^bus-plan:' $(BUILD)/logs/bus_plan.log

bus-plan-table: $(BUS_PLAN_DB)
	@mkdir -p $(BUILD)/logs
	@$(call bus_plan_run,table,$(BUS_PLAN_DOC),$(BUILD)/logs/bus_plan_table.log) || \
	  { grep -h -E '^(bus-plan:|Error)' $(BUILD)/logs/bus_plan_table.log; echo "bus-plan-table: failed"; exit 1; }
	@grep -h '^bus-plan:' $(BUILD)/logs/bus_plan_table.log

check-bus-plan-bad: $(BUS_PLAN_DB)
	@mkdir -p $(BUILD)/logs
	@if $(call bus_plan_run,check,$(BUS_PLAN_BAD)/bus_plan.rst,$(BUILD)/logs/bus_plan_bad.log); then \
	  echo "check-bus-plan-bad: the check passed a wrong bus plan"; exit 1; \
	fi
	@grep -v '^#' $(BUS_PLAN_BAD)/expected.txt | while read -r expected; do \
	  grep -q -F -- "$$expected" $(BUILD)/logs/bus_plan_bad.log || \
	    { echo "check-bus-plan-bad: no fault '$$expected'"; exit 1; }; \
	done
	@echo "check-bus-plan-bad: failed as expected"
