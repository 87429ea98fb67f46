# ============================================================================
# ivh_hub.limits.toml  Gossamer-IVH hub limits from the specification
# ============================================================================

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 cells; synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Clock-domain crossings settle within one fabric clock period
[timing]
max_delay_ns = 1.0

# 2 mW for each active SRAM
[power]
macro_mw = { fakeregfile_64x64 = 2.0, fakeregfile_128x64 = 2.0 }

# ---------------------------------------------------------------- clocks
# Scan shift runs both clock pins at 100 MHz from one tester source

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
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
# Ingress ready is held to the ingress budget; credit returns to the stricter input budget

[[timing.port]]
name      = ["ing*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["cpl*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["mc*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = ["ack*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]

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
figure = "bench_messages_per_16_cycles"
min    = 15.0

[[goal]]
figure = "bench_max_ingress_latency_cycles"
max    = 10

[[goal]]
figure = "bench_max_sync_latency_cycles"
max    = 8

# ---------------------------------------------------------------- outline
# Die of the frozen design, 256.608 x 103.680 um around a core of
# 252.288 x 99.360 um at 46% starting utilization and about 2.5:1

[[goal]]
figure = "die_area_um2"
max    = 26606
