// ==============================================================
// mrt_tb_trace.sv  stage trace of the latency run
// ==============================================================
// It names registers inside the design, so only the trace target binds it
// into the bench, never the sign-off runs.
module mrt_tb_trace;
  timeunit 1ns;
  timeprecision 1ps;
  import mrt_tb_pkg::*;

  // ------------------------------------------------------------
  // Stage registers of the request path
  // ------------------------------------------------------------
  logic [7:0] dispatch_copy;
  logic [7:0] chan_input;
  logic [7:0] chan_entry;
  logic [7:0] chan_grant;
  logic [7:0] chan_line_buffer;
  logic [7:0] chan_east_input;
  logic [7:0] chan_grant_seen;
  logic [7:0] chan_gnt;

  assign dispatch_copy = mrt_tb.dut.u_req_path.u_dispatch.dsp_valid;

  assign chan_input[0] = mrt_tb.dut.u_chan_0.u_queue.in_valid_q;
  assign chan_input[1] = mrt_tb.dut.u_chan_1.u_queue.in_valid_q;
  assign chan_input[2] = mrt_tb.dut.u_chan_2.u_queue.in_valid_q;
  assign chan_input[3] = mrt_tb.dut.u_chan_3.u_queue.in_valid_q;
  assign chan_input[4] = mrt_tb.dut.u_chan_4.u_queue.in_valid_q;
  assign chan_input[5] = mrt_tb.dut.u_chan_5.u_queue.in_valid_q;
  assign chan_input[6] = mrt_tb.dut.u_chan_6.u_queue.in_valid_q;
  assign chan_input[7] = mrt_tb.dut.u_chan_7.u_queue.in_valid_q;

  assign chan_entry[0] = |mrt_tb.dut.u_chan_0.u_queue.ready_q;
  assign chan_entry[1] = |mrt_tb.dut.u_chan_1.u_queue.ready_q;
  assign chan_entry[2] = |mrt_tb.dut.u_chan_2.u_queue.ready_q;
  assign chan_entry[3] = |mrt_tb.dut.u_chan_3.u_queue.ready_q;
  assign chan_entry[4] = |mrt_tb.dut.u_chan_4.u_queue.ready_q;
  assign chan_entry[5] = |mrt_tb.dut.u_chan_5.u_queue.ready_q;
  assign chan_entry[6] = |mrt_tb.dut.u_chan_6.u_queue.ready_q;
  assign chan_entry[7] = |mrt_tb.dut.u_chan_7.u_queue.ready_q;

  assign chan_grant[0] = mrt_tb.dut.u_chan_0.u_queue.grant_valid_q;
  assign chan_grant[1] = mrt_tb.dut.u_chan_1.u_queue.grant_valid_q;
  assign chan_grant[2] = mrt_tb.dut.u_chan_2.u_queue.grant_valid_q;
  assign chan_grant[3] = mrt_tb.dut.u_chan_3.u_queue.grant_valid_q;
  assign chan_grant[4] = mrt_tb.dut.u_chan_4.u_queue.grant_valid_q;
  assign chan_grant[5] = mrt_tb.dut.u_chan_5.u_queue.grant_valid_q;
  assign chan_grant[6] = mrt_tb.dut.u_chan_6.u_queue.grant_valid_q;
  assign chan_grant[7] = mrt_tb.dut.u_chan_7.u_queue.grant_valid_q;

  // ------------------------------------------------------------
  // Stage registers of the read return
  // ------------------------------------------------------------
  assign chan_east_input[0] = mrt_tb.dut.u_chan_0.u_port.rsp_valid_q;
  assign chan_east_input[1] = mrt_tb.dut.u_chan_1.u_port.rsp_valid_q;
  assign chan_east_input[2] = mrt_tb.dut.u_chan_2.u_port.rsp_valid_q;
  assign chan_east_input[3] = mrt_tb.dut.u_chan_3.u_port.rsp_valid_q;
  assign chan_east_input[4] = mrt_tb.dut.u_chan_4.u_port.rsp_valid_q;
  assign chan_east_input[5] = mrt_tb.dut.u_chan_5.u_port.rsp_valid_q;
  assign chan_east_input[6] = mrt_tb.dut.u_chan_6.u_port.rsp_valid_q;
  assign chan_east_input[7] = mrt_tb.dut.u_chan_7.u_port.rsp_valid_q;

  assign chan_line_buffer[0] = mrt_tb.dut.u_chan_0.rd_req;
  assign chan_line_buffer[1] = mrt_tb.dut.u_chan_1.rd_req;
  assign chan_line_buffer[2] = mrt_tb.dut.u_chan_2.rd_req;
  assign chan_line_buffer[3] = mrt_tb.dut.u_chan_3.rd_req;
  assign chan_line_buffer[4] = mrt_tb.dut.u_chan_4.rd_req;
  assign chan_line_buffer[5] = mrt_tb.dut.u_chan_5.rd_req;
  assign chan_line_buffer[6] = mrt_tb.dut.u_chan_6.rd_req;
  assign chan_line_buffer[7] = mrt_tb.dut.u_chan_7.rd_req;

  assign chan_gnt = mrt_tb.dut.rd_gnt;

  assign chan_grant_seen[0] = mrt_tb.dut.u_chan_0.u_read.gnt_q;
  assign chan_grant_seen[1] = mrt_tb.dut.u_chan_1.u_read.gnt_q;
  assign chan_grant_seen[2] = mrt_tb.dut.u_chan_2.u_read.gnt_q;
  assign chan_grant_seen[3] = mrt_tb.dut.u_chan_3.u_read.gnt_q;
  assign chan_grant_seen[4] = mrt_tb.dut.u_chan_4.u_read.gnt_q;
  assign chan_grant_seen[5] = mrt_tb.dut.u_chan_5.u_read.gnt_q;
  assign chan_grant_seen[6] = mrt_tb.dut.u_chan_6.u_read.gnt_q;
  assign chan_grant_seen[7] = mrt_tb.dut.u_chan_7.u_read.gnt_q;

  // ------------------------------------------------------------
  // Stages that hold the traced request after an edge
  // ------------------------------------------------------------
  function automatic string add(string list, bit hit, string name);
    if (!hit)
      return list;
    return (list == "") ? name : {list, ", ", name};
  endfunction

  function automatic string channel_name(string stage, logic [7:0] flags);
    for (int c = 0; c < NUM_CHAN; c++)
      if (flags[c])
        return $sformatf("%s %0d", stage, c);
    return stage;
  endfunction

  function automatic string request_stages();
    string list;
    list = "";
    list = add(list, mrt_tb.dut.u_req_path.u_ingress.in_req_valid_q |
                     mrt_tb.dut.u_req_path.u_ingress.in_rwd_valid_q, "west input register");
    list = add(list, mrt_tb.dut.u_req_path.u_ingress.acc_valid, "accept register");
    list = add(list, mrt_tb.dut.u_req_path.u_hdm_decode.rm_valid_q, "range match");
    list = add(list, mrt_tb.dut.u_req_path.u_hdm_decode.dv1_valid_q, "divide stage 1");
    list = add(list, mrt_tb.dut.u_req_path.u_hdm_decode.dv2_valid_q, "divide stage 2");
    list = add(list, mrt_tb.dut.u_req_path.u_dispatch.head_valid_q, "dispatch head register");
    list = add(list, |mrt_tb.dut.u_req_path.u_dispatch.spine_valid, "dispatch register");
    list = add(list, |dispatch_copy, channel_name("dispatch copy of partition", dispatch_copy));
    list = add(list, |mrt_tb.dut.u_req_path.u_wd_sched.sent_pick, "write-line read");
    list = add(list, |mrt_tb.dut.u_req_path.u_wline_buffer.spine_valid, "write-data register");
    list = add(list, |mrt_tb.dut.wd_valid, channel_name("write-data copy of partition",
                                                        mrt_tb.dut.wd_valid));
    list = add(list, |chan_input, channel_name("input register of partition", chan_input));
    list = add(list, |chan_entry, channel_name("ready queue entry of partition", chan_entry));
    list = add(list, |chan_grant, channel_name("grant register of partition", chan_grant));
    list = add(list, |mrt_tb.mc_req_valid, channel_name("east output register, valid at pin of mc",
                                                         mrt_tb.mc_req_valid));
    return (list == "") ? "no stage" : list;
  endfunction

  function automatic string read_stages();
    string list;
    list = "";
    list = add(list, |chan_east_input, channel_name("east input register of partition",
                                                    chan_east_input));
    list = add(list, |chan_line_buffer, channel_name("line held, rd_req of partition",
                                                     chan_line_buffer));
    list = add(list, |mrt_tb.dut.u_rob.u_sched.request_seen, "rd_req register");
    list = add(list, |mrt_tb.dut.u_rob.u_sched.request_count, "request count");
    list = add(list, |chan_gnt, "grant register, rd_gnt");
    list = add(list, |chan_grant_seen, channel_name("rd_gnt register of partition",
                                                    chan_grant_seen));
    list = add(list, |mrt_tb.dut.rd_valid, channel_name("return beat of partition",
                                                        mrt_tb.dut.rd_valid));
    list = add(list, |mrt_tb.dut.u_rob.beat_valid, "beat register");
    list = add(list, mrt_tb.dut.u_rob.root_low_valid, "low root register");
    list = add(list, mrt_tb.dut.u_rob.root_high_valid, "high root register");
    list = add(list, mrt_tb.dut.u_rob.low_valid, "low half held");
    list = add(list, mrt_tb.s2m_drs_valid === 1'b1, "DRS output register, valid at pin");
    return (list == "") ? "no stage" : list;
  endfunction

  // ------------------------------------------------------------
  // Traces
  // ------------------------------------------------------------
  bit    request_on;
  bit    request_write;
  int    request_edge;
  string request_name;
  bit    read_on;
  int    read_edge;
  int    read_chan;
  bit    low_seen [NUM_CHAN];

  initial begin
    trace_on   = $test$plusargs("trace");
    request_on = 1'b0;
    read_on    = 1'b0;
    foreach (low_seen[c])
      low_seen[c] = 1'b0;
  end

  // Edges count from the transfer that starts a trace, which is edge 0
  always @(posedge mrt_tb.clk_core) begin
    if (request_on)
      request_edge++;
    if (read_on)
      read_edge++;

    if (trace_on && trace_window && !request_on) begin
      if (mrt_tb.m2s_req_valid === 1'b1 && mrt_tb.m2s_req_ready === 1'b1) begin
        request_on    = 1'b1;
        request_write = 1'b0;
        request_edge  = 0;
        request_name  = $sformatf("read tag %h", mrt_tb.m2s_req_tag);
      end else if (mrt_tb.m2s_rwd_valid === 1'b1 && mrt_tb.m2s_rwd_ready === 1'b1) begin
        request_on    = 1'b1;
        request_write = 1'b1;
        request_edge  = 0;
        request_name  = $sformatf("write tag %h", mrt_tb.m2s_rwd_tag);
      end
      if (request_on)
        $display("TRACE %s: edge 0, west transfer taken", request_name);
    end

    if (read_on && mrt_tb.s2m_drs_valid === 1'b1 && mrt_tb.s2m_drs_ready === 1'b1) begin
      $display("TRACE read return of channel %0d: edge %0d, DRS transfer taken, read latency %0d",
               read_chan, read_edge, read_edge);
      if (read_edge > trace_read_return)
        trace_read_return = read_edge;
      read_on = 1'b0;
    end

    if (request_on && request_edge > 40) begin
      $display("TRACE %s: no controller beat within 40 edges", request_name);
      request_on = 1'b0;
    end
  end

  // Registers a quarter period after each edge
  always @(posedge mrt_tb.clk_core) begin
    #(period_ns / 4.0);
    if (request_on)
      $display("TRACE %s: edge %0d, %s", request_name, request_edge, request_stages());
    if (read_on)
      $display("TRACE read return of channel %0d: edge %0d, %s", read_chan, read_edge,
               read_stages());
  end

  // Controller pins, on the clk_core edge that each mcN_clk edge falls on
  for (genvar c = 0; c < NUM_CHAN; c++) begin : g_pin
    always @(posedge mrt_tb.mc_clk[c]) begin
      if (request_on && mrt_tb.mc_req_valid[c] === 1'b1 && mrt_tb.mc_req_second[c] !== 1'b1) begin
        $display("TRACE %s: edge %0d, mc%0d_clk edge, controller %0d takes the first beat, request latency %0d",
                 request_name, request_edge, c, c, request_edge);
        if (request_write && request_edge > trace_write_request)
          trace_write_request = request_edge;
        if (!request_write && request_edge > trace_read_request)
          trace_read_request = request_edge;
        request_on = 1'b0;
      end
      if (trace_on && trace_window && mrt_tb.mc_rsp_valid[c] === 1'b1 &&
          mrt_tb.mc_rsp_ready[c] === 1'b1 && mrt_tb.mc_rsp_write[c] === 1'b0) begin
        if (low_seen[c] && !read_on) begin
          read_on   = 1'b1;
          read_edge = 0;
          read_chan = c;
          $display("TRACE read return of channel %0d: edge 0, mc%0d_clk edge, last data beat taken",
                   c, c);
        end
        low_seen[c] = !low_seen[c];
      end
    end
  end

endmodule

bind mrt_tb mrt_tb_trace trace ();
