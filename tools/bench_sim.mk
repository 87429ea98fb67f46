# ============================================================================
# bench_sim.mk  Four-state simulator command for the testbench runs
# ============================================================================

# One call compiles and runs; each run passes its +seed as the seed option
BENCH_SIM_RUN  = $(SIMULATE_RUN) --timescale 1ns/1ps -f $(BENCH_DIR)/sim/files.f --top $(BENCH_TOP)
BENCH_SIM_SEED = --seed
