# ============================================================================
# flush.mk  Release 2.1: the agent port flush as a functional ECO
# ============================================================================
#
# The RTL, testbench and model of release 2.0.1 stay as they are. This
# release's changes to them are patches in eco/flush, applied to a copy in
# the build folder; the copy is what eco/flush/design.json names. Every
# target here works in build/flush and leaves release 2.0.1's build alone.

FLUSH_ROOT    := $(BUILD_ROOT)/flush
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
FLUSH_ECO := $(FLUSH_ROOT)/eco
FLUSH_FINAL := $(FLUSH_ECO)/final.odb $(FLUSH_ECO)/final.def $(FLUSH_ECO)/final.v

$(FLUSH_ECO)/eco.md5: $(FINAL) $(FLUSH_EDITS) eco/flush/eco_flush.tcl $(FLOW_COMMON) $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(stamp)

$(FLUSH_FINAL) &: $(FLUSH_ECO)/eco.md5
	@mkdir -p $(FLUSH_ECO)/logs
	FLUSH_START=$(BUILD)/final.odb FLUSH_EDITS=$(FLUSH_EDITS) FLUSH_ECO_DIR=$(FLUSH_ECO) BUILD_DIR=$(FLUSH_ECO) \
	  $(LAYOUT_RUN) -log $(FLUSH_ECO)/logs/eco_flush.log eco/flush/eco_flush.tcl > /dev/null 2>&1 || \
	  { tail -30 $(FLUSH_ECO)/logs/eco_flush.log; exit 1; }
	@grep -h -E '^(eco-flush|timing):' $(FLUSH_ECO)/logs/eco_flush.log || true

$(FLUSH_ECO)/final.gds: $(FLUSH_ECO)/final.def flow/stream_gds.py
	$(call gds_stream,$<,$@,$(FLUSH_ECO)/logs/gds.log) || \
	  { tail -20 $(FLUSH_ECO)/logs/gds.log; exit 1; }
	@grep -h -E '^gds:' $(FLUSH_ECO)/logs/gds.log || true

$(FLUSH_ECO)/final.png: $(FLUSH_ECO)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	  > $(FLUSH_ECO)/logs/picture.log 2>&1 || { tail -20 $(FLUSH_ECO)/logs/picture.log; exit 1; }

eco-flush: $(FLUSH_FINAL) $(FLUSH_ECO)/final.gds $(FLUSH_ECO)/final.png
