# ==============================================================
# mrt_top.limits.toml  top-level sign-off limits
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 34000           # twice the 17,000-cell estimate

[limits]
ir_drop_pct = 2.0       # top share of the 3% budget

[routing]
top_layer = "M7"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram7_128x64    = 2.0
macro_mw.fakeregfile_64x64  = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# Functional clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_ch*"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name           = "clk_mgmt*"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.100]

# Scan shift
[[timing.clock]]
name           = "clk_scan"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.0]

# Link port, west
[[timing.port]]
name      = "m2s_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "s2m_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Controller ports, east, against the forwarded clk_ch
[[timing.port]]
name      = "mc*_req_*"
modes     = ["func"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]
against   = "pin"

[[timing.port]]
name      = "mc*_rsp_*"
modes     = ["func"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]
against   = "pin"

# Management port, north, against the forwarded clk_mgmt
[[timing.port]]
name      = "mgmt_err_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
against   = "pin"

# Throughput of the workload run
[[goal]]
figure = "bench_read_in_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_read_out_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_write_in_per_kcycle"
min    = 1000

# Outline at RTL freeze: 179.28 x 746.82 um, the column of eight 88.56 um
# partitions with 5.136 um channels beside the top region that the spine's
# wire count sets
[[goal]]
figure = "die_area_um2"
max    = 133890
