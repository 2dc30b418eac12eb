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
hold   = { scan_en = 0, scan_mode = 0 }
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
