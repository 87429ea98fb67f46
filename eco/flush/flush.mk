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
