# ============================================================================
# bench.mk  Testbench runs in Verilator and the four-state simulator
# ============================================================================

# ---------------------------------------------------------------- sources

BENCH_DIR     ?= $(BUILD_ROOT)/bench
BENCH_TOP     := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_DEFINES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"].get("defines", [])))')
BENCH_MACROS  := $(filter-out $(DESIGN_FILES),$(wildcard models/fakeregfile_*.sv))
BENCH_CELLS   := tb/cells/ICGx1_ASAP7_75t_R.sv
BENCH_KIT     := $(foreach group,INVBUF AO OA SIMPLE,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v)
BENCH_DESIGN  := $(DESIGN_FILES) $(BENCH_MACROS) $(BENCH_CELLS)
BENCH_BINARY  := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

# The kit's clock gate model leaves its delayed clock undriven without timing
# checks, so tb/cells holds a behavioural one. The kit's combinational cells
# are read as a library.

.PHONY: bench bench-sim bench-build

# ---------------------------------------------------------------- Verilator

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(DESIGN_JSON) $(BENCH_DESIGN) $(BENCH_SOURCES) tb/bench.mk
	rm -rf $(BENCH_DIR)/verilator
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module $(BENCH_TOP) \
	  $(addprefix +define+,$(BENCH_DEFINES)) \
	  -Mdir $(BENCH_DIR)/verilator -o V$(BENCH_TOP) \
	  $(BENCH_DESIGN) $(addprefix -v ,$(BENCH_KIT)) $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/verilator.log; exit 1; }

bench: $(BENCH_BINARY)
	DESIGN_JSON=$(DESIGN_JSON) tb/run_bench.sh $(BENCH_DIR)/runs $(BENCH_BINARY)

# ---------------------------------------------------------------- four-state simulator

-include tools/bench_sim.mk

$(BENCH_DIR)/sim/files.f: $(DESIGN_JSON) $(BENCH_DESIGN) $(BENCH_SOURCES) tb/bench.mk
	mkdir -p $(dir $@)
	printf '%s\n' $(addprefix +define+,$(BENCH_DEFINES)) $(BENCH_DESIGN) $(addprefix -v ,$(BENCH_KIT)) $(BENCH_SOURCES) > $@

bench-sim: $(BENCH_DIR)/sim/files.f
	DESIGN_JSON=$(DESIGN_JSON) BENCH_SEED_OPTION="$(BENCH_SIM_SEED)" tb/run_bench.sh $(BENCH_DIR)/sim $(BENCH_SIM_RUN)
