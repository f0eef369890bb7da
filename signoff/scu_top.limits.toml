# ------------------------------------------------------------------
# scu_top.limits.toml: sign-off limits of the top level
# ------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 112000                   # twice the corrected 56,000-cell top estimate
                                 # (first synthesis 55,552; the plan gave 14,000)

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------
[limits]
ir_drop_pct = 2.0                # top share of 3% per rail; each lane holds 1.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------
# Port budgets, base revision
# ------------------------------------------------------------------
[[timing.port]]
name       = "tr_*"              # transcript
modes      = ["func"]
input_ns   = [0.0, 0.550]
output_ns  = [0.0, 0.550]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name       = "in_*"              # ingest data and ready
modes      = ["func"]
input_ns   = [0.0, 0.400]
output_ns  = [0.0, 0.400]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name       = "ring_in_*"         # register ring, 40% of its period
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name       = "ring_out_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# ------------------------------------------------------------------
# Throughput of the dense workload segment
# ------------------------------------------------------------------
[[goal]]
figure = "lane_multiplier_cycles"
value  = "bench_lane_cycles * bench_lane_multipliers"
max    = 14000

# ------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"          # 958.28 x 479.14 um, 2:1, lanes at 52%
max    = 459200
