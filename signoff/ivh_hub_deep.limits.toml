# ============================================================================
# ivh_hub_deep.limits.toml  Gossamer-IVH hub, deep-ingress low-power 1100 build
# ============================================================================
# The 1.1 GHz speed grade, whose fabric clock is one quarter of the
# DDR5-8800 memory clock, with the clocks, modes and names of its earlier
# builds and ingress buffers of 128 messages in 128x64 register files.
# Port budgets keep the 1.0 GHz grade's share of the fabric period; the
# register port and scan shift are unchanged. The low-power build's bound
# on power at the sustained workload stays.

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 cells; synthesis settings alone move the count by half
cells = 100000

# Static IR drop of the block. Block and die grid together keep 3% a rail;
# the die grid's share on VDD, 0.41% at 1.0 GHz, grows to 0.45% with 10%
# more current, which leaves the block 2.55%
[limits]
ir_drop_pct = 2.55

[routing]
top_layer = "M7"

# Clock-domain crossings settle within one fabric clock period
[timing]
max_delay_ns = 0.909

# 2 mW for each active SRAM at 1.0 GHz, scaled with the fabric clock
[power]
macro_mw = { fakeregfile_64x64 = 2.2, fakeregfile_128x64 = 2.2 }

# ---------------------------------------------------------------- clocks
# Scan shift runs both clock pins at 100 MHz from one tester source

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["mgmt_clk"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["mgmt_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.100]

# ---------------------------------------------------------------- ports, functional mode
# Shares of the fabric period: ingress 500 ps, acks 450 ps, multicast 550 ps
# and sync completion 400 ps of 1.0 ns. Ingress ready is held to the ingress
# budget; credit returns to the stricter input budget.

[[timing.port]]
name       = ["ing*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["cpl*"]
modes      = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["mc*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name      = ["ack*"]
modes     = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name      = ["reg*"]
modes     = ["func"]
input_ns  = [0.0, 1.600]
output_ns = [0.0, 1.600]

# ---------------------------------------------------------------- ports, scan shift

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# ---------------------------------------------------------------- drive and load

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------- targets

[[goal]]
figure = "period_ns"
max    = 0.909

# Hold slack of the block at least 10 ps, since flat timing of the die reads
# hold inside the block up to 6 ps worse than the block's own sign-off
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

[[goal]]
figure = "bench_messages_per_16_cycles"
min    = 15.0

[[goal]]
figure = "bench_max_ingress_latency_cycles"
max    = 10

[[goal]]
figure = "bench_max_sync_latency_cycles"
max    = 8

# ---------------------------------------------------------------- outline
# Sized at RTL freeze for 46% starting utilization with the taller ingress
# files: about 271.296 x 103.680 um (28,128 um2) from the earlier build's
# scan netlist. The bound is the same height at 45%, one point of room for
# the freeze netlist.

[[goal]]
figure = "die_area_um2"
max    = 28755

# ---------------------------------------------------------------- power
# The earlier builds drew 169.4 mW at the sustained workload, 148.5 mW of it
# in the register files, whose clock pins toggled in every cycle. With each
# macro clock pin clocked only in cycles that access it, the ingress buffers
# alone save at least 36 mW.

[[goal]]
figure = "power_mw"
max    = 140.0
