# ============================================================================
# model.mk  Protocol model checks with rumur, run outside CI
# ============================================================================

# ---------------------------------------------------------------- settings

MODEL_SOURCE  := model
MODEL_BUILD   := build/model
MODEL_NAMES   := ivh_messages ivh_scoreboard
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC      := gcc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_RUMUR   := rumur --colour off --deadlock-detection stuttering

# ---------------------------------------------------------------- variants
# Each variant sets one switch of its model true and must fail on the
# property named beside it. Variants run on one thread, so that the first
# error found, and with it the trace, is the same on every run.

MODEL_BUGS := \
  ivh_messages.BUG_RELEASE_AT_RETIRE \
  ivh_messages.BUG_ENABLE_UNDRAINED \
  ivh_scoreboard.BUG_NO_FREE_STATE \
  ivh_scoreboard.BUG_LATE_CLEAR \
  ivh_scoreboard.BUG_ISSUE_LOSES \
  ivh_scoreboard.BUG_DROP_CLEARS_FRESH \
  ivh_scoreboard.BUG_DROP_LOADS_BYPASS \
  ivh_scoreboard.BUG_ONE_RETIRE \
  ivh_scoreboard.BUG_SERIAL_RELEASE \
  ivh_scoreboard.BUG_RETIRE_WAITS \
  ivh_scoreboard.BUG_COUNT_DISABLED

MODEL_EXPECT.ivh_messages.BUG_RELEASE_AT_RETIRE   := window never exceeded
MODEL_EXPECT.ivh_messages.BUG_ENABLE_UNDRAINED    := ack from before the port was disabled
MODEL_EXPECT.ivh_scoreboard.BUG_NO_FREE_STATE     := retired an epoch that is not closed
MODEL_EXPECT.ivh_scoreboard.BUG_LATE_CLEAR        := complete bit matches the counts
MODEL_EXPECT.ivh_scoreboard.BUG_ISSUE_LOSES       := complete bit matches the counts
MODEL_EXPECT.ivh_scoreboard.BUG_DROP_CLEARS_FRESH := scoreboard words match the acks taken
MODEL_EXPECT.ivh_scoreboard.BUG_DROP_LOADS_BYPASS := ack drop decision differs from the reference
MODEL_EXPECT.ivh_scoreboard.BUG_ONE_RETIRE        := sync completion late
MODEL_EXPECT.ivh_scoreboard.BUG_SERIAL_RELEASE    := sync completion late
MODEL_EXPECT.ivh_scoreboard.BUG_RETIRE_WAITS      := closed epoch held by a disabled port
MODEL_EXPECT.ivh_scoreboard.BUG_COUNT_DISABLED    := ack counted on a disabled port

# ---------------------------------------------------------------- targets
# The two checks use up to four threads each, so their runs are kept serial.

.PHONY: model model-bugs model-tool
.NOTPARALLEL: model model-bugs

model: $(MODEL_NAMES:%=model-check-%)

model-bugs: $(MODEL_BUGS:%=model-bug-%)

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }

# ---------------------------------------------------------------- checks
# A check passes only on exit status 0 with "No error found". A property
# failure, a deadlock, a cover that is never hit, a run-time error of the
# verifier and a time-out all fail it.

define model_check_rule
.PHONY: model-check-$(1)

$(MODEL_BUILD)/$(1).c: $(MODEL_SOURCE)/$(1).m $(MODEL_SOURCE)/model.mk | model-tool
	@mkdir -p $$(@D)
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $$@ $$<

$(MODEL_BUILD)/$(1).verifier: $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$< -lpthread

model-check-$(1): $(MODEL_BUILD)/$(1).verifier
	@echo "model $(1)"
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $$< > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$$$?; \
	summary=$$$$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | sed -e 's/^[[:space:]]*//' -e 's/\.$$$$//'); \
	echo "  $$$${summary:-no state count}, $$$$(( $$$$(date +%s) - start )) s wall"; \
	if [ $$$$status -eq 124 ]; then \
	  echo "  FAIL: time-out after $(MODEL_TIMEOUT) s"; \
	  exit 1; \
	fi; \
	if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[ \t]+/, "  "); print; exit }' $(MODEL_BUILD)/$(1).log; \
	  grep -E 'not hit' $(MODEL_BUILD)/$(1).log || true; \
	  echo "  FAIL: exit status $$$$status, log in $(MODEL_BUILD)/$(1).log"; \
	  exit 1; \
	fi; \
	echo "  pass"
endef

$(foreach name,$(MODEL_NAMES),$(eval $(call model_check_rule,$(name))))

# ---------------------------------------------------------------- variant runs
# The switch is set by sed on a copy. A copy in which sed changed nothing,
# a verifier that passes, times out or fails on another property fails the
# target.

define model_bug_rule
.PHONY: model-bug-$(1)

$(MODEL_BUILD)/bugs/$(1).m: $(MODEL_SOURCE)/$(basename $(1)).m $(MODEL_SOURCE)/model.mk
	@mkdir -p $$(@D)
	sed -E 's/^(  $(subst .,,$(suffix $(1))) +): false;/\1: true;/' $$< > $$@
	@grep -q -E '^  $(subst .,,$(suffix $(1))) +: true;' $$@ || { echo "model: switch $(subst .,,$(suffix $(1))) not found"; rm -f $$@; exit 1; }

$(MODEL_BUILD)/bugs/$(1).c: $(MODEL_BUILD)/bugs/$(1).m | model-tool
	$(MODEL_RUMUR) --threads 1 --output $$@ $$<

$(MODEL_BUILD)/bugs/$(1).verifier: $(MODEL_BUILD)/bugs/$(1).c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$< -lpthread

model-bug-$(1): $(MODEL_BUILD)/bugs/$(1).verifier
	@echo "model variant $(1), expected to fail"
	@timeout $(MODEL_TIMEOUT) $$< > $(MODEL_BUILD)/bugs/$(1).log 2>&1; \
	status=$$$$?; \
	found=$$$$(awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' $(MODEL_BUILD)/bugs/$(1).log); \
	echo "  $$$$found"; \
	if [ $$$$status -ne 1 ]; then \
	  echo "  FAIL: exit status $$$$status, log in $(MODEL_BUILD)/bugs/$(1).log"; \
	  exit 1; \
	fi; \
	case "$$$$found" in \
	  *"$(MODEL_EXPECT.$(1))"*) echo "  failed as expected";; \
	  *) echo "  FAIL: expected \"$(MODEL_EXPECT.$(1))\""; exit 1;; \
	esac
endef

$(foreach variant,$(MODEL_BUGS),$(eval $(call model_bug_rule,$(variant))))
