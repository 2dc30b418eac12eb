# ==============================================================
# mrt_chan.limits.toml  channel partition sign-off limits
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 46000           # twice the 23,000-cell estimate

[limits]
ir_drop_pct = 1.0       # partition share of the 3% budget

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Functional clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_ch"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.050]

# Scan shift
[[timing.clock]]
name           = "clk_scan"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.0]

# Outline at RTL freeze: 88.56 x 88.56 um, the square that holds the
# partition at 58% utilization once routed
[[goal]]
figure = "die_area_um2"
max    = 7843
