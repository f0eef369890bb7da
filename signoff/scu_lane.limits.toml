# ------------------------------------------------------------------
# scu_lane.limits.toml: sign-off limits of the lane partition
# ------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 54000                    # twice the 27,000-cell lane estimate

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------
[limits]
ir_drop_pct = 1.0                # lane share of 3% per rail; top holds 2.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 3.0 }   # per SRAM at 1.0 GHz

# ------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"          # 209.30 x 193.32 um, 52% starting utilization
max    = 40470
