# ==============================================================
# flat_timing_tight.sdc  bad input of the flat timing check
# ==============================================================

# The partition's functional constraints with a setup margin of a whole
# clk_core cycle, which no clk_core path can meet
source constraints/mrt_chan.func.sdc
set_clock_uncertainty -setup 1000 [get_clocks clk_core]
