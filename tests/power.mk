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

# ---------------------------------------------------------------- backlog run settings

POWER_BACKLOG_DIR     = $(BUILD)/power_backlog
POWER_BACKLOG_VCD    ?= $(POWER_BACKLOG_DIR)/backlog.vcd
POWER_BACKLOG_REPORT ?= $(BUILD)/reports/power_groups_backlog.txt
POWER_MONITOR        := tests/power/memory_activity.sv

# Agents return credits late, so the ordered queue stays nearly full and
# every ingress buffer reaches its capacity. POWER_EXTRA gives both runs a
# build's own ingress capacity, where it is not this build's.
POWER_EXTRA            ?=
POWER_BACKLOG_PLUSARGS ?= +test=backlog $(filter +period_ns=%,$(POWER_PLUSARGS)) $(POWER_EXTRA)

-include tools/power_sim.mk

# The layout is an input of these targets and is never rebuilt by them:
# its files are named by absolute path, which no rule of the flow makes,
# so make only requires that they exist.

.PHONY: power-activity power-activity-backlog power-groups power-groups-backlog power-groups-bad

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
	@grep -h -E '^(POWER|FIGURE|ERROR)' $(1)/sim.log | head -24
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
	$(call power_dump,$(POWER_DIR),$(POWER_PLUSARGS) $(POWER_EXTRA),,power-activity)

# The backlog run also counts the enables and clock edges of every
# register file, so its log holds the access rates beside the dump
power-activity-backlog: $(POWER_BACKLOG_VCD)

$(POWER_BACKLOG_DIR)/backlog.vcd: $(POWER_DUMP_INPUTS) $(POWER_MONITOR)
	$(call power_dump,$(POWER_BACKLOG_DIR),$(POWER_BACKLOG_PLUSARGS),$(POWER_MONITOR),power-activity-backlog)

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

# The ten 128x64 files, the ingress buffers and the ordered queue, must
# each have been written and read in the run, or the figure says nothing
# about a backlog
power-groups-backlog: $(POWER_BACKLOG_VCD) $(POWER_LAYOUT)/final.odb $(POWER_SPEF) flow/power_groups.tcl $(FLOW_COMMON)
	$(call power_groups,$(POWER_BACKLOG_VCD),$(POWER_BACKLOG_REPORT),$(BUILD)/logs/power_groups_backlog.log,power-groups-backlog)
	@echo ""
	@echo "Occupancy in $(POWER_BACKLOG_PLUSARGS), from the netlist run's register reads"
	@grep '^FIGURE backlog_' $(POWER_BACKLOG_DIR)/sim.log
	@echo ""
	@echo "Register files in $(POWER_BACKLOG_PLUSARGS), from the netlist run's counts"
	@grep '^ACCESS ' $(POWER_BACKLOG_DIR)/sim.log | sed -E 's/^ACCESS (ivh_tb\.dut\.)?//; s/\.u_memory_activity:/:/'
	@$(call backlog_counts,$(POWER_BACKLOG_DIR)/sim.log,power-groups-backlog)

# $(call backlog_counts,LOG,NAME) fails unless the log counts 18 files and
# each ingress and queue file was written and read
backlog_counts = test "$$(grep -c '^ACCESS ' $(1))" = 18 || \
	  { echo "$(2): FAIL no access counts of 18 register files in $(1)"; exit 1; }; \
	test "$$(grep -E '^ACCESS \S*(g_ingress|u_order_queue)' $(1) | grep -c -v -E '(write|read) 0 ')" = 10 || \
	  { echo "$(2): FAIL an ingress or queue register file is never written or read in $(1)"; exit 1; }

# The bad case is the monitor lines of a workload run, which never writes
# the queue
POWER_BACKLOG_BAD := tests/cases/power_backlog_bad

.PHONY: power-groups-backlog-bad
power-groups-backlog-bad:
	@mkdir -p $(BUILD)
	@if ( $(call backlog_counts,$(POWER_BACKLOG_BAD)/monitor.txt,power-groups-backlog-bad) ) > $(BUILD)/power_backlog_bad.log 2>&1; then \
	  echo "power-groups-backlog-bad: the count check passed a run without queue accesses"; exit 1; \
	fi
	@grep -q -F "never written or read" $(BUILD)/power_backlog_bad.log || \
	  { cat $(BUILD)/power_backlog_bad.log; echo "power-groups-backlog-bad: no fault"; exit 1; }
	@echo "power-groups-backlog-bad: failed as expected"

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

