# ==============================================================
# mrt_chan.toml  channel partition sign-off configuration
# ==============================================================

include = "signoff/mrt_chan.limits.toml"
design  = "designs/mrt_chan.json"

[files]
synth = "build/mrt_chan/synth.v"
def   = "build/mrt_chan/6_final.def"
gds   = "build/mrt_chan/6_final.gds"

# ==============================================================
# Modes
# ==============================================================
[[mode]]
name = "func"
sdc  = ["constraints/mrt_chan.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrt_chan.shift.sdc"]

# ==============================================================
# Scan and crossings
# ==============================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_ch_n"]
modes  = ["func"]
reason = "the channel reset pin is asynchronous; assertion and release are both synchronized on clk_core"

[[allow]]
what   = "latch"
names  = ["*enable_latched*"]
reason = "the latch of each clock gate wrapper holds its enable while the clock is high"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch on the launching clock joins the clk_core and clk_ch segments of each scan chain"

# ==============================================================
# Port budgets
# ==============================================================
# West hold budgets from the top's launching and capturing registers at
# FF, as the specification derives them
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 3

[[timing.port]]
name      = "dsp_*"
modes     = ["func"]
input_ns  = [-0.025, 0.7]
output_ns = [-0.020, 0.7]
optional  = true

[[timing.port]]
name      = "wd_*"
modes     = ["func"]
input_ns  = [-0.025, 0.7]
output_ns = [-0.020, 0.7]
optional  = true

[[timing.port]]
name      = "rd_*"
modes     = ["func"]
input_ns  = [-0.025, 0.7]
output_ns = [-0.020, 0.7]
optional  = true

[[timing.port]]
name      = "cpl_*"
modes     = ["func"]
input_ns  = [-0.025, 0.7]
output_ns = [-0.020, 0.7]
optional  = true

[[timing.port]]
name      = "err_*"
modes     = ["func"]
input_ns  = [-0.025, 0.7]
output_ns = [-0.020, 0.7]
optional  = true

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [-0.020, 0.7]
optional  = true

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [-0.025, 0.7]
optional  = true

[[timing.port]]
name      = "rst_core_sync_n"
modes     = ["func"]
input_ns  = [-0.025, 0.7]

[[timing.port]]
name      = "div_run"
modes     = ["func"]
input_ns  = [-0.025, 0.7]

[[timing.port]]
name      = "mc_*"
modes     = ["func"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]
against   = "pin"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# West hold budgets in shift, from the top's leaves on clk_scan at FF
[[timing.port]]
name      = "dsp_*"
modes     = ["shift"]
input_ns  = [-0.025, 4.0]
output_ns = [-0.020, 4.0]
optional  = true

[[timing.port]]
name      = "wd_*"
modes     = ["shift"]
input_ns  = [-0.025, 4.0]
output_ns = [-0.020, 4.0]
optional  = true

[[timing.port]]
name      = "rd_*"
modes     = ["shift"]
input_ns  = [-0.025, 4.0]
output_ns = [-0.020, 4.0]
optional  = true

[[timing.port]]
name      = "cpl_*"
modes     = ["shift"]
input_ns  = [-0.025, 4.0]
output_ns = [-0.020, 4.0]
optional  = true

[[timing.port]]
name      = "err_*"
modes     = ["shift"]
input_ns  = [-0.025, 4.0]
output_ns = [-0.020, 4.0]
optional  = true

[[timing.port]]
name      = "rst_core_sync_n"
modes     = ["shift"]
input_ns  = [-0.025, 4.0]

[[timing.port]]
name      = "div_run"
modes     = ["shift"]
input_ns  = [-0.025, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [-0.025, 4.0]
output_ns = [-0.020, 4.0]
optional  = true

[[timing.port]]
name      = "mc_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
against   = "pin"

[[timing.offset]]
name   = ["u_clock.u_divider.divider_state*"]
reason = "the divider is clocked from the partition's clock pin ahead of the clk_core tree, so that the clk_ch leaves land within the clock budget"

[[timing.offset]]
name   = ["*enable_latched*"]
reason = "the latch of each clock gate closes with its AND gate at the head of the gated branch, ahead of the registers that the branch clocks"

# ==============================================================
# Memories of the top, for the top's bench
# ==============================================================
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
