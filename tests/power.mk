# ============================================================================
# power.mk  Block power by group at the workload's activity
# ============================================================================

# ---------------------------------------------------------------- settings

POWER_DIR       = $(BUILD)/power
POWER_THREADS  ?= $(THREADS)
POWER_TIMEOUT  ?= 1800
POWER_LAYOUT   ?= $(abspath $(BUILD))
POWER_NETLIST  ?= $(POWER_LAYOUT)/final.v
POWER_VCD      ?= $(POWER_DIR)/workload.vcd
POWER_SPEF     ?= $(POWER_LAYOUT)/handoff/$(DESIGN_TOP)_typical.spef
POWER_REPORT   ?= $(BUILD)/reports/power_groups.txt
POWER_LIMITS   := signoff/$(DESIGN_TOP)_lp.limits.toml
POWER_SCOPE    := $(BENCH_TOP)/dut
POWER_SHARE    := 0.95
POWER_GROUPS   := Sequential Combinational Clock Macro Pad
POWER_DUMP_TOP := tests/power/power_dump.sv
POWER_BAD      := tests/cases/power_groups_bad

POWER_PLUSARGS := $(shell $(PYTHON) -c 'import json; design = json.load(open("$(DESIGN_JSON)")); \
  print(next(entry for entry in design["bench"]["plusargs"] if entry.split()[0] == "+test=workload"), \
  "+period_ns=%s" % design["clocks"][0]["period_ns"])')
POWER_MACRO_MW := $(shell $(PYTHON) -c 'import tomllib; \
  limits = tomllib.load(open("$(POWER_LIMITS)", "rb")); \
  print(" ".join(f"{name} {value}" for name, value in limits["power"]["macro_mw"].items()))')

-include tools/power_sim.mk

# The layout is an input of these targets and is never rebuilt by them:
# its files are named by absolute path, which no rule of the flow makes,
# so make only requires that they exist.

.PHONY: power-activity power-groups power-groups-bad

# ---------------------------------------------------------------- workload dump

# The workload test on the routed netlist, LVT and SLVT cells simulated by
# their RVT models, dumped over the whole run
power-activity: $(POWER_VCD)

$(POWER_DIR)/workload.vcd: $(POWER_NETLIST) $(POWER_DUMP_TOP) $(CHECK_MACROS) $(BENCH_CELLS) $(BENCH_SOURCES) \
  $(DESIGN_JSON) tests/power.mk tools/power_sim.mk
	@rm -f $@ $(POWER_DIR)/dump.vcd
	@mkdir -p $(POWER_DIR)
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(POWER_NETLIST) > $(POWER_DIR)/netlist.v
	@printf '%s\n' $(abspath $(POWER_DIR)/netlist.v $(CHECK_MACROS) $(BENCH_CELLS) $(BENCH_SOURCES) $(POWER_DUMP_TOP)) \
	  > $(POWER_DIR)/files.f
	@echo "power-activity: workload on $(POWER_NETLIST), $(POWER_PLUSARGS)"
	@status=0; timeout $(POWER_TIMEOUT) $(call POWER_SIM_RUN,$(POWER_DIR)/files.f,$(CHECK_KIT),$(BENCH_TOP) power_dump) \
	  $(POWER_PLUSARGS) +power_vcd=$(POWER_DIR)/dump.vcd > $(POWER_DIR)/sim.log 2>&1 || status=$$?; \
	  if [ $$status != 0 ]; then \
	    tail -20 $(POWER_DIR)/sim.log; echo "power-activity: FAIL simulation exit $$status (124 is the time-out)"; exit 1; \
	  fi
	@grep -h -E '^(POWER|FIGURE|ERROR)' $(POWER_DIR)/sim.log | head -20
	@test "$$(grep '^BENCH ' $(POWER_DIR)/sim.log | tail -1)" = "BENCH PASS" || \
	  { echo "power-activity: FAIL no passing verdict in $(POWER_DIR)/sim.log"; exit 1; }
	@grep -q '^POWER dump closed' $(POWER_DIR)/sim.log || \
	  { echo "power-activity: FAIL the run never closed the dump"; exit 1; }
	@mv $(POWER_DIR)/dump.vcd $@
	@echo "power-activity: PASS $@, $$(stat -c %s $@) bytes"

# ---------------------------------------------------------------- groups

# $(call power_run,DUMP,REPORT,LOG)
power_run = BUILD_DIR=$(POWER_LAYOUT) POWER_VCD=$(1) POWER_REPORT=$(2) POWER_SPEF=$(POWER_SPEF) POWER_SCOPE=$(POWER_SCOPE) \
  POWER_MIN_SHARE=$(POWER_SHARE) POWER_MACRO_MW="$(POWER_MACRO_MW)" \
  $(LAYOUT_RUN) -log $(3) flow/power_groups.tcl > /dev/null 2>&1

power-groups: $(POWER_VCD) $(POWER_LAYOUT)/final.odb $(POWER_SPEF) flow/power_groups.tcl $(FLOW_COMMON)
	@mkdir -p $(dir $(POWER_REPORT)) $(BUILD)/logs
	@rm -f $(POWER_REPORT)
	@$(call power_run,$(POWER_VCD),$(POWER_REPORT),$(BUILD)/logs/power_groups.log) || \
	  { grep -h -E '^(power|Error)|annotation|^(vcd|unannotated) ' $(BUILD)/logs/power_groups.log | tail -8; \
	    echo "power-groups: FAIL"; exit 1; }
	@for group in $(POWER_GROUPS); do \
	  grep -q "^$$group " $(POWER_REPORT) || { echo "power-groups: FAIL no $$group group in $(POWER_REPORT)"; exit 1; }; \
	done
	@cat $(POWER_REPORT)

# A dump cut short after its first few nets must fail the share of
# annotated pins
power-groups-bad: $(POWER_LAYOUT)/final.odb $(POWER_SPEF) flow/power_groups.tcl $(FLOW_COMMON)
	@mkdir -p $(POWER_DIR)/bad
	@if $(call power_run,$(POWER_BAD)/truncated.vcd,$(POWER_DIR)/bad/power_groups.txt,$(POWER_DIR)/bad/power_groups.log); then \
	  echo "power-groups-bad: the check passed a truncated dump"; exit 1; \
	fi
	@grep -q -v '^#' $(POWER_BAD)/expected.txt || { echo "power-groups-bad: no expected faults in $(POWER_BAD)"; exit 1; }
	@grep -v '^#' $(POWER_BAD)/expected.txt | while read -r expected; do \
	  grep -q -F -- "$$expected" $(POWER_DIR)/bad/power_groups.log || \
	    { echo "power-groups-bad: no fault '$$expected'"; exit 1; }; \
	done
	@grep -h -E '^power:|^Error' $(POWER_DIR)/bad/power_groups.log | tail -3
	@echo "power-groups-bad: failed as expected"
