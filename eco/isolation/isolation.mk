# ============================================================================
# isolation.mk  Release 1.1 agent port isolation: RTL patch and bench
# ============================================================================

ISOLATION_JSON  := eco/isolation/design.json
ISOLATION_ROOT  := build/isolation
ISOLATION_RTL   := $(ISOLATION_ROOT)/rtl/ivh_regs.sv
ISOLATION_BUILD := $(ISOLATION_ROOT)/ivh_hub

# Sub-makes of the ECO see the patched RTL and the ECO's build folder
ISOLATION_NETLIST ?= $(ISOLATION_BUILD)/final.v
ISOLATION_MAKE     = $(MAKE) DESIGN_JSON=$(ISOLATION_JSON) BUILD_ROOT=$(ISOLATION_ROOT) \
                       EQUIV_NETLIST=$(ISOLATION_NETLIST)

.PHONY: isolation-rtl bench-isolation

# ---------------------------------------------------------------- patched RTL

# The released RTL stays as it is; the change is applied into the build
isolation-rtl: $(ISOLATION_RTL)

$(ISOLATION_RTL): rtl/ivh_regs.sv eco/isolation/ivh_regs.patch
	@mkdir -p $(dir $@)
	patch -s -o - rtl/ivh_regs.sv eco/isolation/ivh_regs.patch > $@

# ---------------------------------------------------------------- bench

bench-isolation: $(ISOLATION_RTL)
	$(MAKE) bench DESIGN_JSON=$(ISOLATION_JSON) BENCH_DIR=$(ISOLATION_ROOT)/bench

# ---------------------------------------------------------------- resynthesis

# The patched RTL synthesized alone, as the reference of sign-off's
# equivalence check; the layout never uses this netlist
isolation-synth: $(ISOLATION_RTL)
	$(ISOLATION_MAKE) synth

# ---------------------------------------------------------------- metal-only ECO

# Sub-makes in the ECO's build folder take only the hand-off and check
# rules, whose final views the guard below keeps from the layout flow
ifneq ($(BUILD),$(ISOLATION_BUILD))

# The edit list is written from the release layout and committed. The
# check writes it again from the rebuilt layout, so that a release
# database that moved under it stops the ECO.
ISOLATION_EDITS := eco/isolation/edits.tcl
ISOLATION_FINAL := $(ISOLATION_BUILD)/final.odb $(ISOLATION_BUILD)/final.def $(ISOLATION_BUILD)/final.v

.PHONY: eco-isolation check-isolation-edits isolation-synth handoff-isolation

check-isolation-edits: $(BUILD)/final.v $(BUILD)/final.def eco/isolation/map_spares.py eco/isolation/enable_slack.tcl
	@mkdir -p $(ISOLATION_BUILD)/logs
	ECO_START=$(BUILD)/final.odb ECO_ENABLE_SLACK=$(ISOLATION_BUILD)/enable_slack.txt \
	  $(LAYOUT_RUN) -log $(ISOLATION_BUILD)/logs/enable_slack.log eco/isolation/enable_slack.tcl > /dev/null 2>&1 || \
	  { tail -30 $(ISOLATION_BUILD)/logs/enable_slack.log; exit 1; }
	$(PYTHON) eco/isolation/map_spares.py $(BUILD)/final.v $(BUILD)/final.def $(ISOLATION_BUILD)/enable_slack.txt \
	  $(ISOLATION_BUILD)/edits.tcl
	@cmp -s $(ISOLATION_BUILD)/edits.tcl $(ISOLATION_EDITS) || \
	  { diff $(ISOLATION_EDITS) $(ISOLATION_BUILD)/edits.tcl | head -20; \
	    echo "check-isolation-edits: the release layout gives another edit list"; exit 1; }
	@echo "check-isolation-edits: the committed edits match the release layout"

$(ISOLATION_BUILD)/eco.md5: eco/isolation/eco.tcl $(ISOLATION_EDITS) $(FLOW_COMMON) $(BUILD)/final.odb FORCE
	$(stamp)

$(ISOLATION_FINAL) &: $(ISOLATION_BUILD)/eco.md5
	@mkdir -p $(ISOLATION_BUILD)/logs
	$(MAKE) check-isolation-edits
	rm -rf $(ISOLATION_BUILD)/handoff
	BUILD_DIR=$(ISOLATION_BUILD) ECO_START=$(BUILD)/final.odb \
	  $(LAYOUT_RUN) -log $(ISOLATION_BUILD)/logs/eco.log eco/isolation/eco.tcl > /dev/null 2>&1 || \
	  { tail -30 $(ISOLATION_BUILD)/logs/eco.log; exit 1; }
	@grep -h -E '^(eco|timing):' $(ISOLATION_BUILD)/logs/eco.log || true

$(ISOLATION_BUILD)/final.gds: $(ISOLATION_BUILD)/final.def flow/stream_gds.py
	GDS_DEF=$< GDS_OUT=$@ GDS_CELLS="$(GDS_CELLS)" GDS_EMPTY='$(GDS_EMPTY)' \
	  GDS_LEFS="$(GDS_LEFS)" $(PYTHON_EXE) flow/stream_gds.py > $(ISOLATION_BUILD)/logs/gds.log 2>&1 || \
	  { tail -20 $(ISOLATION_BUILD)/logs/gds.log; exit 1; }
	@grep -h -E '^gds:' $(ISOLATION_BUILD)/logs/gds.log || true

$(ISOLATION_BUILD)/final.png: $(ISOLATION_BUILD)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	  > $(ISOLATION_BUILD)/logs/final_picture.log 2>&1 || { tail -20 $(ISOLATION_BUILD)/logs/final_picture.log; exit 1; }

eco-isolation: $(ISOLATION_FINAL) $(ISOLATION_BUILD)/final.gds $(ISOLATION_BUILD)/final.png

# The changed paths' slack at SS and FF, and what changed in the layout
# against release 1.0: cells, nets, layers and the spares used and left
.PHONY: report-isolation

report-isolation: $(ISOLATION_FINAL)
	@mkdir -p $(ISOLATION_BUILD)/reports
	BUILD_DIR=$(ISOLATION_BUILD) $(LAYOUT_RUN) -log $(ISOLATION_BUILD)/logs/report.log eco/isolation/report.tcl > /dev/null 2>&1 || \
	  { tail -30 $(ISOLATION_BUILD)/logs/report.log; exit 1; }
	@grep -h -E '^(eco|timing):' $(ISOLATION_BUILD)/logs/report.log
	$(PYTHON) eco/isolation/compare_layouts.py $(BUILD)/final.def $(ISOLATION_BUILD)/final.def $(ISOLATION_EDITS) \
	  | tee $(ISOLATION_BUILD)/reports/eco_isolation_changes.txt

# Hand-off views of the ECO layout by the main flow's rules, which must not
# remake the final views from a layout flow of their own
handoff-isolation: eco-isolation $(ISOLATION_RTL)
	$(ISOLATION_MAKE) $(foreach view,$(ISOLATION_FINAL) $(ISOLATION_BUILD)/final.gds,-o $(view)) handoff

endif

# ---------------------------------------------------------------- equivalence

# The strict equivalence job of the flow, on the ECO netlist against the
# patched RTL, with the resynthesis's stages as hints. ISOLATION_NETLIST
# picks the netlist of the edits alone or the routed one; the bad case
# changes one gate and must end different.

.PHONY: equiv-isolation check-equiv-isolation-bad

equiv-isolation: $(ISOLATION_RTL)
	$(ISOLATION_MAKE) synth equiv-job

check-equiv-isolation-bad: $(ISOLATION_RTL)
	$(ISOLATION_MAKE) synth equiv-bad-job

# ---------------------------------------------------------------- sign-off

# The release layout from the committed files, the ECO on it, the
# resynthesis, the hand-off views, the sign-off command with the ECO's
# configuration and every own check that applies to the ECO layout. Each
# check runs whatever the command found, and the target fails if any did.
ISOLATION_CONFIG  := signoff/ivh_hub_isolation.toml
ISOLATION_ARGS    ?=
ISOLATION_VIEWS    = $(foreach view,$(ISOLATION_FINAL) $(ISOLATION_BUILD)/final.gds,-o $(view))
ISOLATION_SCRIPTS := check-isolation-edits report-isolation equiv-isolation check-equiv-isolation-bad
ISOLATION_CHECKS  := bench-netlist bench-netlist-bad check-lef-pins check-lef-pins-bad \
                     check-bus-plan check-bus-plan-bad handoff-sdc-check handoff-sdc-check-bad \
                     handoff-compare handoff-compare-bad port-report check-slvt check-reset-x

.PHONY: signoff-isolation

signoff-isolation:
	rm -rf $(ISOLATION_ROOT)
	$(MAKE) final
	$(MAKE) eco-isolation isolation-synth handoff-isolation
	status=0; \
	signoff run $(ISOLATION_CONFIG) $(ISOLATION_ARGS) || status=1; \
	for target in $(ISOLATION_SCRIPTS); do \
	  echo "signoff-isolation: $$target"; \
	  $(MAKE) $$target || status=1; \
	done; \
	for target in $(ISOLATION_CHECKS); do \
	  echo "signoff-isolation: $$target"; \
	  $(ISOLATION_MAKE) $(ISOLATION_VIEWS) $$target BENCH_NETLIST_TESTS="latency workload isolation" \
	    SLVT_DEF=$(ISOLATION_BUILD)/final.def CHECK_RESET_NETLISTS=$(ISOLATION_BUILD)/final.v || status=1; \
	done; \
	exit $$status
