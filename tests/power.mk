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
POWER_LIMITS   := signoff/$(DESIGN_TOP)_deep.limits.toml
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

# ---------------------------------------------------------------- queue run settings

POWER_QUEUE_DIR     = $(BUILD)/power_queue
POWER_QUEUE_VCD    ?= $(POWER_QUEUE_DIR)/queue.vcd
POWER_QUEUE_REPORT ?= $(BUILD)/reports/power_groups_queue.txt
POWER_QUEUE_TOP    := tests/power/queue_activity.sv

# Of random seeds 1 to 100 in the four-state run, the most queue writes a cycle
POWER_QUEUE_PLUSARGS ?= +test=random +seed=91 $(filter +period_ns=%,$(POWER_PLUSARGS))

-include tools/power_sim.mk

# The layout is an input of these targets and is never rebuilt by them:
# its files are named by absolute path, which no rule of the flow makes,
# so make only requires that they exist.

.PHONY: power-activity power-activity-queue power-groups power-groups-queue power-groups-bad

# ---------------------------------------------------------------- dumps

# $(call power_dump,FOLDER,PLUSARGS,MONITORS,NAME) runs the testbench on the
# routed netlist, LVT and SLVT cells simulated by their RVT models, and dumps
# the whole run into the target
define power_dump
	@rm -f $@ $(1)/dump.vcd
	@mkdir -p $(1)
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(POWER_NETLIST) > $(1)/netlist.v
	@printf '%s\n' $(abspath $(1)/netlist.v $(CHECK_MACROS) $(BENCH_CELLS) $(BENCH_SOURCES) $(POWER_DUMP_TOP) $(3)) \
	  > $(1)/files.f
	@echo "$(4): $(2) on $(POWER_NETLIST)"
	@status=0; timeout $(POWER_TIMEOUT) $(call POWER_SIM_RUN,$(1)/files.f,$(CHECK_KIT),$(BENCH_TOP) power_dump) \
	  $(2) +power_vcd=$(1)/dump.vcd > $(1)/sim.log 2>&1 || status=$$?; \
	  if [ $$status != 0 ]; then \
	    tail -20 $(1)/sim.log; echo "$(4): FAIL simulation exit $$status (124 is the time-out)"; exit 1; \
	  fi
	@grep -h -E '^(POWER|FIGURE|ERROR|QUEUE)' $(1)/sim.log | head -20
	@test "$$(grep '^BENCH ' $(1)/sim.log | tail -1)" = "BENCH PASS" || \
	  { echo "$(4): FAIL no passing verdict in $(1)/sim.log"; exit 1; }
	@grep -q '^POWER dump closed' $(1)/sim.log || \
	  { echo "$(4): FAIL the run never closed the dump"; exit 1; }
	@mv $(1)/dump.vcd $@
	@echo "$(4): PASS $@, $$(stat -c %s $@) bytes"
endef

POWER_DUMP_INPUTS := $(POWER_NETLIST) $(POWER_DUMP_TOP) $(CHECK_MACROS) $(BENCH_CELLS) $(BENCH_SOURCES) \
  $(DESIGN_JSON) tests/power.mk tools/power_sim.mk

power-activity: $(POWER_VCD)

$(POWER_DIR)/workload.vcd: $(POWER_DUMP_INPUTS)
	$(call power_dump,$(POWER_DIR),$(POWER_PLUSARGS),,power-activity)

# The queue run also counts the enables and clock edges of the queue's
# register files, so its log holds the access rates beside the dump
power-activity-queue: $(POWER_QUEUE_VCD)

$(POWER_QUEUE_DIR)/queue.vcd: $(POWER_DUMP_INPUTS) $(POWER_QUEUE_TOP)
	$(call power_dump,$(POWER_QUEUE_DIR),$(POWER_QUEUE_PLUSARGS),$(POWER_QUEUE_TOP),power-activity-queue)

# ---------------------------------------------------------------- groups

# $(call power_run,DUMP,REPORT,LOG)
power_run = BUILD_DIR=$(POWER_LAYOUT) POWER_VCD=$(1) POWER_REPORT=$(2) POWER_SPEF=$(POWER_SPEF) POWER_SCOPE=$(POWER_SCOPE) \
  POWER_MIN_SHARE=$(POWER_SHARE) POWER_MACRO_MW="$(POWER_MACRO_MW)" \
  $(LAYOUT_RUN) -log $(3) flow/power_groups.tcl > /dev/null 2>&1

# $(call power_groups,DUMP,REPORT,LOG,NAME)
define power_groups
	@mkdir -p $(dir $(2)) $(BUILD)/logs
	@rm -f $(2)
	@$(call power_run,$(1),$(2),$(3)) || \
	  { grep -h -E '^(power|Error)|annotation|^(vcd|unannotated) ' $(3) | tail -8; \
	    echo "$(4): FAIL"; exit 1; }
	@for group in $(POWER_GROUPS); do \
	  grep -q "^$$group " $(2) || { echo "$(4): FAIL no $$group group in $(2)"; exit 1; }; \
	done
	@cat $(2)
endef

power-groups: $(POWER_VCD) $(POWER_LAYOUT)/final.odb $(POWER_SPEF) flow/power_groups.tcl $(FLOW_COMMON)
	$(call power_groups,$(POWER_VCD),$(POWER_REPORT),$(BUILD)/logs/power_groups.log,power-groups)

# The queue's two register files must both have been written and read in
# the run, or the figure says nothing about a queue that holds messages
power-groups-queue: $(POWER_QUEUE_VCD) $(POWER_LAYOUT)/final.odb $(POWER_SPEF) flow/power_groups.tcl $(FLOW_COMMON)
	$(call power_groups,$(POWER_QUEUE_VCD),$(POWER_QUEUE_REPORT),$(BUILD)/logs/power_groups_queue.log,power-groups-queue)
	@echo ""
	@echo "Ordered queue in $(POWER_QUEUE_PLUSARGS), from the dump (rising edges a fabric cycle)"
	@grep -E '^u_order_queue\.' $(POWER_QUEUE_REPORT)
	@echo ""
	@echo "Ordered queue in $(POWER_QUEUE_PLUSARGS), from the netlist run's counts"
	@grep '^QUEUE ' $(POWER_QUEUE_DIR)/sim.log | sed -E 's/^QUEUE (ivh_tb\.dut\.)?//'
	@$(call queue_counts,$(POWER_QUEUE_DIR)/sim.log,power-groups-queue)

# $(call queue_counts,LOG,NAME) fails unless both register files were written and read
queue_counts = test "$$(grep -c '^QUEUE ' $(1))" = 2 || \
	  { echo "$(2): FAIL no access counts of two register files in $(1)"; exit 1; }; \
	! grep -E '^QUEUE .*(write|read) 0 ' $(1) > /dev/null || \
	  { echo "$(2): FAIL a queue register file is never written or read in $(1)"; exit 1; }

# The bad case is the log of a workload run, which never writes the queue
POWER_QUEUE_BAD := tests/cases/power_queue_bad

.PHONY: power-groups-queue-bad
power-groups-queue-bad:
	@if ( $(call queue_counts,$(POWER_QUEUE_BAD)/monitor.txt,power-groups-queue-bad) ) > $(BUILD)/power_queue_bad.log 2>&1; then \
	  echo "power-groups-queue-bad: the count check passed a run without queue accesses"; exit 1; \
	fi
	@grep -q -F "never written or read" $(BUILD)/power_queue_bad.log || \
	  { cat $(BUILD)/power_queue_bad.log; echo "power-groups-queue-bad: no fault"; exit 1; }
	@echo "power-groups-queue-bad: failed as expected"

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
