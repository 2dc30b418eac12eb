name,figure,value
mrt_chan,bench_chan0_waiting,40
mrt_chan,bench_cycles,5409
mrt_chan,bench_head_read_latency_cycles,11
mrt_chan,bench_ids_in_flight_min,32
mrt_chan,bench_phase_accept_attempts_max,72
mrt_chan,bench_phase_accept_cycles,6196
mrt_chan,bench_phase_accept_refusals,5359
mrt_chan,bench_phase_accept_round_cycles_max,616
mrt_chan,bench_phase_accept_rounds,17
mrt_chan,bench_phase_mixed_cycles,867
mrt_chan,bench_phase_reads_cycles,227
mrt_chan,bench_phase_refusals,653
mrt_chan,bench_phase_writes_cycles,256
mrt_chan,bench_read_in_per_kcycle,1000
mrt_chan,bench_read_latency_cycles,11
mrt_chan,bench_read_out_per_kcycle,1000
mrt_chan,bench_records_lost,14
mrt_chan,bench_replay_attempts_max,75
mrt_chan,bench_req_latency_read_cycles,14
mrt_chan,bench_req_latency_write_cycles,14
mrt_chan,bench_retry_loop_ch_cycles,1
mrt_chan,bench_rob_reads_held,129
mrt_chan,bench_starved_write_issue_cycles,721
mrt_chan,bench_tags_in_use_max,472
mrt_chan,bench_write_in_per_kcycle,1000
mrt_chan,bench_write_lines_held,64
mrt_chan,cell_area_um2,4422.62
mrt_chan,core_area_um2,7464.96
mrt_chan,die_area_um2,7842.87
mrt_chan,excepted_endpoints,4
mrt_chan,exceptions,8
mrt_chan,hold_slack_ns,0.005455
mrt_chan,max_delays_ns,11
mrt_chan,period_ns,1
mrt_chan,power_mw,8.60917
mrt_chan,setup_slack_ns,0
mrt_chan,synth_cells,20511
mrt_chan,timed_endpoints,35754
mrt_chan,wire_length_um,171568
mrt_top,bench_chan0_waiting,40
mrt_top,bench_cycles,5409
mrt_top,bench_head_read_latency_cycles,11
mrt_top,bench_ids_in_flight_min,32
mrt_top,bench_phase_mixed_cycles,836
mrt_top,bench_phase_reads_cycles,229
mrt_top,bench_phase_refusals,550
mrt_top,bench_phase_writes_cycles,200
mrt_top,bench_read_in_per_kcycle,1000
mrt_top,bench_read_latency_cycles,11
mrt_top,bench_read_out_per_kcycle,1000
mrt_top,bench_records_lost,14
mrt_top,bench_replay_attempts_max,65
mrt_top,bench_req_latency_read_cycles,14
mrt_top,bench_req_latency_write_cycles,14
mrt_top,bench_retry_loop_ch_cycles,1
mrt_top,bench_rob_reads_held,129
mrt_top,bench_starved_write_issue_cycles,645
mrt_top,bench_tags_in_use_max,472
mrt_top,bench_write_in_per_kcycle,1000
mrt_top,bench_write_lines_held,64
mrt_top,cell_area_um2,11087.2
mrt_top,core_area_um2,132296
mrt_top,die_area_um2,133890
mrt_top,excepted_endpoints,9100
mrt_top,exceptions,21
mrt_top,hold_slack_ns,0.006522
mrt_top,max_delays_ns,13
mrt_top,multicycles,3
mrt_top,period_ns,1
mrt_top,power_mw,257.683
mrt_top,setup_slack_ns,0
mrt_top,synth_cells,43266
mrt_top,timed_endpoints,89465
mrt_top,wire_length_um,1.4307e+06
