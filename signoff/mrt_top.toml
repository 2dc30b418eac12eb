# ==============================================================
# mrt_top.toml  top-level sign-off configuration
# ==============================================================

include = "signoff/mrt_top.limits.toml"
design  = "designs/mrt_top.json"
patience = 3

# The partition's views; an early run before the partition is routed
# names its placement views here
[vars]
chan_views = "build/mrt_chan/views"

[files]
synth = "build/mrt_top/synth.v"
def   = "build/mrt_top/6_final.def"
gds   = "build/mrt_top/6_final.gds"

# ==============================================================
# Modes
# ==============================================================
[[mode]]
name = "func"
sdc  = ["constraints/mrt_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrt_top.shift.sdc"]

# ==============================================================
# Ports
# ==============================================================
# Drivers and loads of every port, and the budgets of the ports that the
# limits leave open: scan ports in func mode, every port in shift mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ==============================================================
# Macros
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

[[macro]]
name = "mrt_chan"
lef  = "$chan_views/mrt_chan.lef"
gds  = "build/mrt_chan/6_final.gds"
lib  = { slow = "$chan_views/mrt_chan_slow.lib", typical = "$chan_views/mrt_chan_typical.lib", fast = "$chan_views/mrt_chan_fast.lib" }

# ==============================================================
# Scan and crossings
# ==============================================================
# The scan inputs reach the partitions' chains as in the RTL; only the
# scan outputs are rewired, to the ends of the top's own chain segments
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and each scan output then follows the last flop of a top chain segment"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_mgmt_n"]
modes  = ["func"]
reason = "asynchronous reset pins, asserted at once and released through a two-stage synchronizer"

# Each channel reset runs straight to its partition's rst_ch_n pin, and
# the partition, a hardened block here, holds the synchronizer. The
# partition's own run checks that synchronizer, and the levels check
# holds the top to that run.
[[crossing]]
scheme = "other"
from   = ["rst_ch_n"]
to     = ["u_chan_*.rst_ch_n"]
modes  = ["func"]
reason = "each channel reset pin reaches only its partition's rst_ch_n pin, behind which the two-stage synchronizer u_clock.u_chan_reset_sync synchronizes assertion and release on clk_core; the partition's own crossings check finds that synchronizer and passes (run r12)"

[[crossing]]
scheme = "other"
from   = ["rst_ch_n"]
to     = ["u_chan_*.rst_ch_n"]
modes  = ["shift"]
reason = "in shift, scan_mode holds each partition's channel reset synchronizer in reset, so the reset pin reaches no register; the partition's own crossings check finds no crossing from rst_ch_n in shift (run r12)"

[[allow]]
what   = "latch"
names  = ["*enable_latched*"]
reason = "the latch of each clock gate wrapper holds its enable while the clock is high"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch on the launching clock stands at each change of domain in the top's chains and at each exit from a partition's chain"
