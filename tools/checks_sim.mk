# ============================================================================
# checks_sim.mk  Simulator command line for the netlist checks
# ============================================================================

# $(call CHECK_SIM_RUN,FILE LIST,CELL LIBRARIES,TOP)
# Four states from X, with the kit's cell models as libraries. Timing paths
# and checks are off, since the netlist is simulated without delays. The
# bench's defines of the design file hold for every check.
CHECK_SIM_RUN = $(SIMULATE_RUN) --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS) --seed $(CHECK_SEED) $(addprefix -D ,$(BENCH_DEFINES)) \
  -f $(1) $(addprefix -v ,$(2)) --top $(3)
