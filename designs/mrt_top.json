{
  "top": "mrt_top",
  "files": [
    "rtl/mrt_pkg.sv",
    "rtl/mrt_cfg_regs.sv",
    "rtl/mrt_chan.sv",
    "rtl/mrt_chan_age.sv",
    "rtl/mrt_chan_clock.sv",
    "rtl/mrt_chan_error.sv",
    "rtl/mrt_chan_inflight.sv",
    "rtl/mrt_chan_pick.sv",
    "rtl/mrt_chan_port.sv",
    "rtl/mrt_chan_queue.sv",
    "rtl/mrt_chan_read.sv",
    "rtl/mrt_chan_write.sv",
    "rtl/mrt_clk_div2.sv",
    "rtl/mrt_clk_div4.sv",
    "rtl/mrt_clk_gate.sv",
    "rtl/mrt_clk_mux.sv",
    "rtl/mrt_clk_rst.sv",
    "rtl/mrt_cpl.sv",
    "rtl/mrt_credit_entries.sv",
    "rtl/mrt_dispatch.sv",
    "rtl/mrt_div3.sv",
    "rtl/mrt_err_fifo.sv",
    "rtl/mrt_err_mgmt.sv",
    "rtl/mrt_find_first.sv",
    "rtl/mrt_first_line.sv",
    "rtl/mrt_hdm_decode.sv",
    "rtl/mrt_ingress.sv",
    "rtl/mrt_req_path.sv",
    "rtl/mrt_reset_sync.sv",
    "rtl/mrt_rob.sv",
    "rtl/mrt_rob_sched.sv",
    "rtl/mrt_rob_tree.sv",
    "rtl/mrt_round_robin.sv",
    "rtl/mrt_sram_2p_128x64.sv",
    "rtl/mrt_sram_2p_64x64.sv",
    "rtl/mrt_sram_sp_128x64.sv",
    "rtl/mrt_tag_store.sv",
    "rtl/mrt_top.sv",
    "rtl/mrt_wd_sched.sv",
    "rtl/mrt_wline_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mgmt_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mrt_tb",
    "files": [
      "tb/mrt_tb_pkg.sv",
      "tb/mrt_tb.sv",
      "tb/mrt_tb_ctrl.sv",
      "tb/mrt_tb_link.sv",
      "tb/mrt_tb_mgmt.sv",
      "tb/mrt_tb_phase.sv",
      "tb/mrt_tb_score.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/decode_cases.memh"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=hazard",
      "+test=config",
      "+test=errors",
      "+test=full",
      "+test=latency",
      "+test=starve",
      "+test=rst_core",
      "+test=rst_ch",
      "+test=rst_mgmt",
      "+test=shift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mrt_ref.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "mrt_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mrt_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
