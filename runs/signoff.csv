name,figure,value
mrt_chan,bench_cycles,5409
mrt_chan,bench_read_in_per_kcycle,1000
mrt_chan,bench_read_out_per_kcycle,1000
mrt_chan,bench_write_in_per_kcycle,1000
mrt_chan,cell_area_um2,4354.24
mrt_chan,core_area_um2,6737.13
mrt_chan,die_area_um2,7096.38
mrt_chan,excepted_endpoints,4
mrt_chan,exceptions,8
mrt_chan,hold_slack_ns,0.004723
mrt_chan,max_delays_ns,11
mrt_chan,period_ns,1
mrt_chan,power_mw,8.05704
mrt_chan,setup_slack_ns,0
mrt_chan,synth_cells,20283
mrt_chan,timed_endpoints,35464
mrt_chan,wire_length_um,166331
