name,figure,value
mrt_chan,bench_chan0_waiting,40
mrt_chan,bench_cycles,5409
mrt_chan,bench_head_read_latency_cycles,11
mrt_chan,bench_ids_in_flight_min,32
mrt_chan,bench_read_in_per_kcycle,1000
mrt_chan,bench_read_latency_cycles,11
mrt_chan,bench_read_out_per_kcycle,1000
mrt_chan,bench_records_lost,14
mrt_chan,bench_req_latency_read_cycles,14
mrt_chan,bench_req_latency_write_cycles,14
mrt_chan,bench_retry_loop_ch_cycles,1
mrt_chan,bench_rob_reads_held,129
mrt_chan,bench_starved_write_issue_cycles,409
mrt_chan,bench_tags_in_use_max,472
mrt_chan,bench_write_in_per_kcycle,1000
mrt_chan,bench_write_lines_held,64
mrt_chan,cell_area_um2,4311.07
mrt_chan,core_area_um2,7464.96
mrt_chan,die_area_um2,7842.87
mrt_chan,excepted_endpoints,4
mrt_chan,exceptions,8
mrt_chan,hold_slack_ns,0.005282
mrt_chan,max_delays_ns,11
mrt_chan,period_ns,1
mrt_chan,power_mw,8.26154
mrt_chan,setup_slack_ns,0
mrt_chan,synth_cells,20283
mrt_chan,timed_endpoints,35464
mrt_chan,wire_length_um,169625
