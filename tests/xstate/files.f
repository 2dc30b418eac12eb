# ==============================================================
# files.f  RTL sources of the four-state check
# ==============================================================

rtl/mrt_pkg.sv
rtl/mrt_cfg_regs.sv
rtl/mrt_chan.sv
rtl/mrt_chan_age.sv
rtl/mrt_chan_clock.sv
rtl/mrt_chan_error.sv
rtl/mrt_chan_inflight.sv
rtl/mrt_chan_pick.sv
rtl/mrt_chan_port.sv
rtl/mrt_chan_queue.sv
rtl/mrt_chan_read.sv
rtl/mrt_chan_write.sv
rtl/mrt_clk_div2.sv
rtl/mrt_clk_div4.sv
rtl/mrt_clk_gate.sv
rtl/mrt_clk_mux.sv
rtl/mrt_clk_rst.sv
rtl/mrt_cpl.sv
rtl/mrt_credit_entries.sv
rtl/mrt_dispatch.sv
rtl/mrt_div3.sv
rtl/mrt_err_fifo.sv
rtl/mrt_err_mgmt.sv
rtl/mrt_find_first.sv
rtl/mrt_first_line.sv
rtl/mrt_hdm_decode.sv
rtl/mrt_ingress.sv
rtl/mrt_req_path.sv
rtl/mrt_reset_sync.sv
rtl/mrt_rob.sv
rtl/mrt_rob_sched.sv
rtl/mrt_rob_tree.sv
rtl/mrt_round_robin.sv
rtl/mrt_sram_2p_128x64.sv
rtl/mrt_sram_2p_64x64.sv
rtl/mrt_sram_sp_128x64.sv
rtl/mrt_tag_store.sv
rtl/mrt_top.sv
rtl/mrt_wd_sched.sv
rtl/mrt_wline_buffer.sv
rtl/macros/fakeram7_128x64.sv
rtl/macros/fakeregfile_128x64.sv
rtl/macros/fakeregfile_64x64.sv
