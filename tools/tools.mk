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

# The stitched netlist is proved against the RTL in functional mode. An x
# of the reference may take any value: a skid of six entries leaves two
# codes of its 3-bit read index that the pointers never reach, and the RTL
# reads x there (SV-276), which no netlist can match under a free x. The
# prover refuses inputs in its working folder and paths through a link, so
# it runs in the real folder with its inputs one folder below.
EQUIV_DIR      = $(realpath $(BUILD))/equiv
EQUIV_GROUPS   = INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz \
                 OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
EQUIV_LIBS     = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(EQUIV_GROUPS))))
EQUIV_MACROS   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
EQUIV_BUDGET_S = 1800

$(BUILD)/equiv/pass: $(BUILD)/scan_stitch.v $(BUILD)/synth.v $(RTL_FILES) tools/tools.mk
	rm -rf $(BUILD)/equiv
	mkdir -p $(BUILD)/equiv/in
	$(REFERENCE_RUN) --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MACROS)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	sed -z -e 's/,\s*scan_out\s*)/)/' -e 's/\bscan_out\s*,\s*//' \
	  -e 's/output \[7:0\] scan_out;/wire [7:0] scan_out;/' $(BUILD)/scan_stitch.v > $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS) $(EQUIV_MACROS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, mgmt_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml
	touch $@
