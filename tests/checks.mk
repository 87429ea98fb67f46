# ============================================================================
# checks.mk  Scan shift and four-state reset checks on the netlists
# ============================================================================

# ---------------------------------------------------------------- settings

CHECK_THREADS ?= 4
CHECK_SEED    ?= 1
CHECK_TIMEOUT ?= 170
CHECKS_DIR     = $(BUILD)/checks

CHECK_KIT    := $(foreach group,INVBUF AO OA SIMPLE,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
                $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECK_MACROS := models/fakeregfile_64x64.sv models/fakeregfile_128x64.sv

# The final netlist joins the scan check once the routing flow has written it
CHECK_SCAN_NETLISTS  ?= $(BUILD)/scan_stitch.v $(wildcard $(BUILD)/final.v)
CHECK_RESET_NETLISTS ?= $(BUILD)/synth.v $(BUILD)/scan_stitch.v

SCAN_BAD          := tests/cases/scan_bad
SCAN_BAD_EDIT     := --edit $(SCAN_BAD)/edit.sed --expect $(SCAN_BAD)/expected.txt
RESET_BAD         := tests/cases/reset_x_bad
RESET_BAD_EDIT    := --edit $(RESET_BAD)/edit.sed --expect $(RESET_BAD)/expected.txt
RESET_BAD_NETLIST ?= $(BUILD)/synth.v

-include tools/checks_sim.mk

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad

# $(call netlist_check,KIND,NAME,NETLIST,TESTBENCH,TOP,OPTIONS)
netlist_check = $(PYTHON) tests/netlist_check.py --name $(2) --kind $(1) --netlist $(3) \
  --out $(CHECKS_DIR)/$(2) --timeout $(CHECK_TIMEOUT) --sources $(CHECK_MACROS) $(4) $(6) \
  -- $(call CHECK_SIM_RUN,$(CHECKS_DIR)/$(2)/files.f,$(CHECK_KIT),$(5))

# ---------------------------------------------------------------- scan shift

check-scan: $(BUILD)/scan_stitch.v
	@status=0; \
	for netlist in $(CHECK_SCAN_NETLISTS); do \
	  $(call netlist_check,scan,check-scan/$$(basename $$netlist .v),$$netlist,tests/scan/scan_shift_tb.sv,scan_shift_tb) \
	    || status=1; \
	done; \
	exit $$status

check-scan-bad: $(BUILD)/scan_stitch.v
	@$(call netlist_check,scan,check-scan-bad,$(BUILD)/scan_stitch.v,tests/scan/scan_shift_tb.sv,scan_shift_tb,$(SCAN_BAD_EDIT))

# ---------------------------------------------------------------- reset

check-reset-x: $(CHECK_RESET_NETLISTS)
	@status=0; \
	for netlist in $(CHECK_RESET_NETLISTS); do \
	  $(call netlist_check,reset,check-reset-x/$$(basename $$netlist .v),$$netlist,tests/reset/reset_x_tb.sv,reset_x_tb) \
	    || status=1; \
	done; \
	exit $$status

check-reset-x-bad: $(RESET_BAD_NETLIST)
	@$(call netlist_check,reset,check-reset-x-bad,$(RESET_BAD_NETLIST),tests/reset/reset_x_tb.sv,reset_x_tb,$(RESET_BAD_EDIT))
