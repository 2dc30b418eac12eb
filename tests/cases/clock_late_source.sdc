# ==============================================================
# clock_late_source.sdc  bad input of the clock check
# ==============================================================

# The partition's functional constraints with 100 ps of source latency
# on clk_core, which moves every leaf past the partition's share of the
# insertion delay
source constraints/mrt_chan.func.sdc
set_clock_latency -source 100 [get_clocks clk_core]
