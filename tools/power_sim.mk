# ============================================================================
# power_sim.mk  Simulator command for the workload's net dump
# ============================================================================

# $(call POWER_SIM_RUN,FILE LIST,CELL LIBRARIES,TOPS)
# Four states from X, zero delay, with the kit's cell models as libraries
# and the dump module as a second top beside the testbench
POWER_SIM_RUN = $(SIMULATE_RUN) --timescale 1ns/1ps -nospecify --threads $(POWER_THREADS) \
  --build-threads $(POWER_THREADS) --seed 1 $(addprefix -D ,$(BENCH_DEFINES)) \
  -f $(1) $(addprefix -v ,$(2)) $(addprefix --top ,$(3))
