# ============================================================================
# tools.mk  Tool names and command lines for the make flow
# ============================================================================

# ---------------------------------------------------------------- tools

SYNTH    := gatesyn
LAYOUT   := laypnr
SIMULATE := poppy
EQUIV    := eqcheck

# ---------------------------------------------------------------- command lines

# Synthesis reads its settings from the environment that the Makefile exports
SYNTH_RUN    = $(SYNTH) tools/synth.tcl
LAYOUT_RUN   = $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit
SIMULATE_RUN = $(SIMULATE) sim
REFERENCE_RUN = $(SYNTH) ref --threads $(THREADS)
EQUIV_RUN    = $(EQUIV) --config

# ---------------------------------------------------------------- equivalence

# The stitched netlist is proved against the RTL in functional mode, with
# an x of the reference held to x. The prover refuses inputs in its working
# folder and paths through a link, so it runs in the real folder with its
# inputs one folder below.
EQUIV_GROUPS   = INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz \
                 OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
EQUIV_LIBS     = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(EQUIV_GROUPS))))
EQUIV_MACROS   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
EQUIV_BUDGET_S = 1800
EQUIV_BAD      = tests/cases/equiv_bad
EQUIV_NETLIST ?= $(BUILD)/scan_stitch.v
EQUIV_HINTS   ?= $(BUILD)/synth/stages

# $(call equiv_job,FOLDER,NETLIST EDIT) writes the reference, the netlist
# without its scan outputs and the job into FOLDER
define equiv_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(REFERENCE_RUN) --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MACROS)) \
	  --remove-port scan_out -o $(realpath $(BUILD))/$(notdir $(1))/in/ref.v $(RTL_FILES)
	sed -z -e 's/,\s*scan_out\s*)/)/' -e 's/\bscan_out\s*,\s*//' \
	  -e 's/output \[7:0\] scan_out;/wire [7:0] scan_out;/' $(EQUIV_NETLIST) $(2) > $(1)/in/net.v
	cp -r $(EQUIV_HINTS) $(1)/in/stages
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS) $(EQUIV_MACROS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, mgmt_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	} > $(1)/job.yaml
endef

$(BUILD)/equiv/pass: $(BUILD)/scan_stitch.v $(BUILD)/synth.v $(RTL_FILES) tools/tools.mk
	$(call equiv_job,$(BUILD)/equiv)
	cd $(realpath $(BUILD))/equiv && $(EQUIV_RUN) job.yaml
	touch $@

# One gate of the netlist changed must end as not equivalent (exit 1);
# no answer or a refusal fails this check too.
check-equiv-bad: $(BUILD)/scan_stitch.v $(BUILD)/synth.v $(RTL_FILES) tools/tools.mk $(EQUIV_BAD)/edit.sed
	$(call equiv_job,$(BUILD)/equiv_bad,| sed -f $(EQUIV_BAD)/edit.sed)
	@cmp -s $(BUILD)/equiv_bad/in/net.v $(BUILD)/equiv/in/net.v 2>/dev/null && \
	  { echo "check-equiv-bad: the edit changed nothing"; exit 1; } || true
	@cd $(realpath $(BUILD))/equiv_bad && { $(EQUIV_RUN) job.yaml > run.log 2>&1; echo $$? > exit_code; }
	@grep -h 'Verdict' $(BUILD)/equiv_bad/equiv.log || true
	@if [ "$$(cat $(BUILD)/equiv_bad/exit_code)" = 1 ]; then \
	  echo "check-equiv-bad: failed as expected"; \
	else \
	  echo "check-equiv-bad: exit $$(cat $(BUILD)/equiv_bad/exit_code), not a difference"; exit 1; \
	fi

# The same job and bad case on any netlist that EQUIV_NETLIST names, with
# the synthesis stages of EQUIV_HINTS, for a build without a scan stage
.PHONY: equiv-job equiv-bad-job

equiv-job:
	$(call equiv_job,$(BUILD)/equiv)
	cd $(realpath $(BUILD))/equiv && $(EQUIV_RUN) job.yaml

equiv-bad-job:
	$(call equiv_job,$(BUILD)/equiv_bad,| sed -f $(EQUIV_BAD)/edit.sed)
	@cmp -s $(BUILD)/equiv_bad/in/net.v $(BUILD)/equiv/in/net.v 2>/dev/null && \
	  { echo "equiv-bad-job: the edit changed nothing"; exit 1; } || true
	@cd $(realpath $(BUILD))/equiv_bad && { $(EQUIV_RUN) job.yaml > run.log 2>&1; echo $$? > exit_code; }
	@grep -h -o 'Verdict: [A-Z-]* ([^)]*)' $(BUILD)/equiv_bad/equiv.log || true
	@if [ "$$(cat $(BUILD)/equiv_bad/exit_code)" = 1 ]; then \
	  echo "equiv-bad-job: failed as expected"; \
	else \
	  echo "equiv-bad-job: exit $$(cat $(BUILD)/equiv_bad/exit_code), not a difference"; exit 1; \
	fi
