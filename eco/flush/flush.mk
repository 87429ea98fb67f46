# ============================================================================
# flush.mk  Release 2.1: the agent port flush as a functional ECO
# ============================================================================
#
# The RTL, testbench and model of release 2.0.1 stay as they are. This
# release's changes to them are patches in eco/flush, applied to a copy in
# the build folder; the copy is what eco/flush/design.json names. Every
# target here works in build/flush and leaves release 2.0.1's build alone.

FLUSH_ROOT    ?= $(BUILD_ROOT)/flush
FLUSH_SRC     := $(FLUSH_ROOT)/src
FLUSH_BUILD   := $(FLUSH_ROOT)/$(DESIGN_TOP)
FLUSH_DESIGN  := eco/flush/design.json
FLUSH_PATCHES := $(wildcard eco/flush/rtl.patch eco/flush/model.patch eco/flush/tb.patch)
FLUSH_LOCKED  := $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/*.sh tb/cells/*.sv model/*.sv)
FLUSH_CONFIG  := signoff/$(DESIGN_TOP)_flush.toml

# A make of the flush release: its design file and a build root of its own
FLUSH_MAKE = $(MAKE) DESIGN_JSON=$(FLUSH_DESIGN) BUILD_ROOT=$(FLUSH_ROOT)

.PHONY: flush-sources flush-synth flush-bench

# ---------------------------------------------------------------- patched sources

flush-sources: $(FLUSH_SRC)/applied

$(FLUSH_SRC)/applied.md5: $(FLUSH_LOCKED) $(FLUSH_PATCHES) eco/flush/flush.mk FORCE
	$(stamp)

# The copy is made afresh and each patch must apply without offset or fuzz
$(FLUSH_SRC)/applied: $(FLUSH_SRC)/applied.md5
	rm -rf $(FLUSH_SRC)/rtl $(FLUSH_SRC)/tb $(FLUSH_SRC)/model
	mkdir -p $(FLUSH_SRC)
	cp -r rtl tb model $(FLUSH_SRC)/
	for patch in $(FLUSH_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(FLUSH_SRC) < $$patch > $(FLUSH_SRC)/$$(basename $$patch).log 2>&1 || \
	    { cat $(FLUSH_SRC)/$$(basename $$patch).log; exit 1; }; \
	  if grep -q -E 'offset|fuzz' $(FLUSH_SRC)/$$(basename $$patch).log; then \
	    cat $(FLUSH_SRC)/$$(basename $$patch).log; echo "flush-sources: $$patch does not apply exactly"; exit 1; \
	  fi; \
	done
	@echo "flush-sources: $(FLUSH_PATCHES) applied to a copy in $(FLUSH_SRC)"
	touch $@

# ---------------------------------------------------------------- synthesis and bench

flush-synth: flush-sources
	$(FLUSH_MAKE) synth

flush-bench: flush-sources
	$(FLUSH_MAKE) bench

# ---------------------------------------------------------------- edit list

# The committed edit list is written from release 2.0.1's routed netlist and
# DEF and the patched synthesis. The check writes it again from the layout
# that make final rebuilds, and requires the same list.
FLUSH_EDITS     := eco/flush/edits.txt
FLUSH_EDITS_RUN  = $(PYTHON) eco/flush/edits.py --netlist $(BUILD)/final.v --def $(BUILD)/final.def \
                   --synth $(FLUSH_BUILD)/synth.v

.PHONY: flush-edits check-flush-edits eco-flush

flush-edits: $(FINAL) flush-synth
	$(FLUSH_EDITS_RUN) --out $(FLUSH_EDITS)

check-flush-edits: $(FINAL) flush-synth
	@mkdir -p $(FLUSH_ROOT)
	$(FLUSH_EDITS_RUN) --out $(FLUSH_ROOT)/edits.txt
	@if ! cmp -s $(FLUSH_ROOT)/edits.txt $(FLUSH_EDITS); then \
	  diff $(FLUSH_EDITS) $(FLUSH_ROOT)/edits.txt | head -20; \
	  echo "check-flush-edits: the rebuilt layout gives another edit list"; exit 1; \
	fi
	@echo "check-flush-edits: the rebuilt layout gives the committed edit list"

# ---------------------------------------------------------------- ECO stage

# From release 2.0.1's routed database to the ECO's database, DEF, netlist,
# GDS and picture, in a folder of their own
FLUSH_ECO   := $(FLUSH_ROOT)/eco
FLUSH_FINAL := $(FLUSH_ECO)/final.odb $(FLUSH_ECO)/final.def $(FLUSH_ECO)/final.v

# The views and checks of the ECO come from this Makefile's own rules, run
# with the ECO's folder as the build folder. Its final files are taken as
# made, so that nothing of the layout flow is run there.
FLUSH_SUB = $(MAKE) --no-print-directory DESIGN_JSON=$(FLUSH_DESIGN) BUILD_ROOT=$(FLUSH_ROOT) \
  FLUSH_ROOT=$(FLUSH_ROOT) BUILD=$(FLUSH_ECO) FLUSH_SUBMAKE=1 $(addprefix -o ,$(FLUSH_FINAL) $(FLUSH_ECO)/scan_stitch.v)

ifndef FLUSH_SUBMAKE

$(FLUSH_ECO)/eco.md5: $(FINAL) $(FLUSH_EDITS) eco/flush/eco_flush.tcl $(FLOW_COMMON) $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(stamp)

$(FLUSH_FINAL) &: $(FLUSH_ECO)/eco.md5
	@mkdir -p $(FLUSH_ECO)/logs
	FLUSH_START=$(BUILD)/final.odb FLUSH_EDITS=$(FLUSH_EDITS) FLUSH_ECO_DIR=$(FLUSH_ECO) BUILD_DIR=$(FLUSH_ECO) \
	  $(LAYOUT_RUN) -log $(FLUSH_ECO)/logs/eco_flush.log eco/flush/eco_flush.tcl > /dev/null 2>&1 || \
	  { tail -30 $(FLUSH_ECO)/logs/eco_flush.log; exit 1; }
	@grep -h -E '^(eco-flush|timing):' $(FLUSH_ECO)/logs/eco_flush.log || true

eco-flush: $(FLUSH_FINAL)
	$(FLUSH_SUB) $(FLUSH_ECO)/final.gds $(FLUSH_ECO)/final.png

# ---------------------------------------------------------------- hand-off views

# GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode
flush-handoff: eco-flush
	$(FLUSH_SUB) handoff

# The abstract must stay release 2.0.1's, byte for byte
FLUSH_LEF_BAD := eco/flush/cases/lef_same_bad.sed

flush-lef-same: flush-handoff
	@cmp $(HANDOFF)/$(DESIGN_TOP).lef $(FLUSH_ECO)/handoff/$(DESIGN_TOP).lef || \
	  { echo "flush-lef-same: FAIL the ECO's abstract differs from release 2.0.1's"; exit 1; }
	@echo "flush-lef-same: PASS the ECO's abstract is release 2.0.1's, $$(sha256sum < $(HANDOFF)/$(DESIGN_TOP).lef | cut -c1-16)"

flush-lef-same-bad: flush-handoff
	@mkdir -p $(FLUSH_ECO)/checks
	@sed -f $(FLUSH_LEF_BAD) $(FLUSH_ECO)/handoff/$(DESIGN_TOP).lef > $(FLUSH_ECO)/checks/bad.lef
	@if cmp -s $(HANDOFF)/$(DESIGN_TOP).lef $(FLUSH_ECO)/checks/bad.lef; then \
	  echo "flush-lef-same-bad: the check passed a changed abstract"; exit 1; \
	fi
	@echo "flush-lef-same-bad: failed as expected"

# ---------------------------------------------------------------- own checks of the ECO

# The checks of release 2.0.1 that apply to the ECO, on its netlist,
# database and views, and the bad case of each
FLUSH_IR_REPORT := $(BUILD_ROOT)/signoff/$(basename $(notdir $(FLUSH_CONFIG)))/report.json
FLUSH_BUS_PLAN  := doc/bus_plan_2_1.rst

FLUSH_CHECKS := check-scan eco-check-scan-bad check-reset-x check-reset-x-bad check-slvt check-slvt-bad \
  check-bus-plan check-bus-plan-bad equiv-job equiv-bad-job bench-netlist bench-netlist-bad \
  check-lef-pins check-lef-pins-bad handoff-sdc-check handoff-sdc-check-bad \
  handoff-compare handoff-compare-bad handoff-compare-derate-bad port-report \
  check-ir-rails check-ir-rails-bad

FLUSH_CHECK_SETTINGS = CHECK_SCAN_NETLISTS=$(FLUSH_ECO)/final.v \
  CHECK_RESET_NETLISTS="$(FLUSH_BUILD)/synth.v $(FLUSH_ECO)/final.v" RESET_BAD_NETLIST=$(FLUSH_BUILD)/synth.v \
  SLVT_DEF=$(FLUSH_ECO)/final.def BUS_PLAN_DB=$(FLUSH_ECO)/final.odb BUS_PLAN_DOC=$(FLUSH_BUS_PLAN) \
  EQUIV_NETLIST=$(abspath $(FLUSH_ECO))/final.v EQUIV_HINTS=$(FLUSH_BUILD)/synth/stages \
  IR_REPORT=$(FLUSH_IR_REPORT)

.PHONY: flush-handoff flush-lef-same flush-lef-same-bad flush-checks flush-bus-plan-table clean-flush \
  $(addprefix flush-,$(FLUSH_CHECKS))

# The release 2.1 bus plan's figures, rewritten from the ECO's database
flush-bus-plan-table: eco-flush
	$(FLUSH_SUB) bus-plan-table BUS_PLAN_DB=$(FLUSH_ECO)/final.odb BUS_PLAN_DOC=$(FLUSH_BUS_PLAN)

clean-flush:
	rm -rf $(FLUSH_ROOT)

$(addprefix flush-,$(FLUSH_CHECKS)): flush-%: flush-handoff flush-synth
	$(FLUSH_SUB) $* $(FLUSH_CHECK_SETTINGS)

# Every check runs whatever another found, and the target fails if one did
flush-checks: flush-handoff flush-synth
	@status=0; \
	for target in $(FLUSH_CHECKS) flush-lef-same flush-lef-same-bad; do \
	  echo "flush-checks: $$target"; \
	  case $$target in \
	    flush-*) $(MAKE) --no-print-directory $$target || status=1 ;; \
	    *) $(FLUSH_SUB) $$target $(FLUSH_CHECK_SETTINGS) || status=1 ;; \
	  esac; \
	done; \
	exit $$status

else

# Inside the ECO's folder the scan bad case takes the routed netlist, whose
# scan outputs leave through port buffers
FLUSH_SCAN_BAD := eco/flush/cases/scan_bad

.PHONY: eco-check-scan-bad
eco-check-scan-bad: $(BUILD)/final.v
	@$(call netlist_check,scan,check-scan-bad,$(BUILD)/final.v,tests/scan/scan_shift_tb.sv,scan_shift_tb,\
	  --edit $(FLUSH_SCAN_BAD)/edit.sed --expect $(FLUSH_SCAN_BAD)/expected.txt)

endif

# ---------------------------------------------------------------- masks

# Each GDS layer of release 2.0.1 and of the ECO compared by XOR
ifndef FLUSH_SUBMAKE
.PHONY: flush-masks
flush-masks: eco-flush $(BUILD)/final.gds
	$(PYTHON_EXE) eco/flush/masks.py --before $(BUILD)/final.gds --after $(FLUSH_ECO)/final.gds \
	  --threads $(THREADS) | tee $(FLUSH_ECO)/reports/masks.txt
endif
