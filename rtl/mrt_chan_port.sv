// ==============================================================
// mrt_chan_port.sv  controller port with retry loop on clk_ch
// ==============================================================

module mrt_chan_port
  import mrt_pkg::CHAN_ADDR_W, mrt_pkg::ID_W, mrt_pkg::WD_BUFFERS, mrt_pkg::LINE_W, mrt_pkg::BEAT_W;
(
  input  logic                                clk_ch,
  input  logic                                ch_reset,

  // Oldest ready request and the next free id
  input  logic                                grant_valid,
  input  logic                                grant_write,
  input  logic [CHAN_ADDR_W-1:0]              grant_addr,
  input  logic                                id_valid,
  input  logic [ID_W-1:0]                     id_next,

  // Write data buffers
  input  logic [$clog2(WD_BUFFERS)-1:0]       wd_issue_buffer,
  input  logic [WD_BUFFERS-1:0][LINE_W-1:0]   wd_line,
  input  logic [WD_BUFFERS-1:0]               wd_line_poison,

  // Room for responses
  input  logic                                line_free,
  input  logic                                error_room,
  input  logic                                flush_pending,

  // Controller request port
  output logic                                mc_req_valid,
  output logic                                mc_req_write,
  output logic                                mc_req_second,
  output logic [ID_W-1:0]                     mc_req_id,
  output logic [CHAN_ADDR_W-1:0]              mc_req_addr,
  output logic [BEAT_W-1:0]                   mc_req_data,
  output logic                                mc_req_poison,
  input  logic                                mc_req_refuse,

  // Controller response port
  input  logic                                mc_rsp_valid,
  input  logic [ID_W-1:0]                     mc_rsp_id,
  input  logic                                mc_rsp_write,
  input  logic [BEAT_W-1:0]                   mc_rsp_data,
  input  logic                                mc_rsp_poison,
  output logic                                mc_rsp_ready,

  // Issue, beats in their refusal window and acceptance
  output logic                                issue_valid,
  output logic                                port_refusable,
  output logic                                port_write,
  output logic [CHAN_ADDR_W-1:0]              port_addr,
  output logic [ID_W-1:0]                     port_id,
  output logic                                window_refusable,
  output logic [CHAN_ADDR_W-1:0]              window_addr,
  output logic [ID_W-1:0]                     window_id,
  output logic                                park_valid,
  output logic [CHAN_ADDR_W-1:0]              park_addr,
  output logic [ID_W-1:0]                     park_id,
  output logic                                accept_valid,
  output logic                                accept_write,
  output logic [ID_W-1:0]                     accept_id,

  // Captured response beat
  output logic                                rsp_valid,
  output logic                                rsp_second,
  output logic                                rsp_write,
  output logic [ID_W-1:0]                     rsp_id,
  output logic                                rsp_poison,
  output logic [BEAT_W-1:0]                   rsp_data
);

  localparam int BUFFER_W = $clog2(WD_BUFFERS);
  localparam int RANDOM_W = 16;
  localparam logic [RANDOM_W-1:0] RANDOM_SEED = 16'hACE1;

  // Request output register
  logic                   req_valid_q;
  logic                   req_write_q;
  logic                   req_second_q;
  logic [ID_W-1:0]        req_id_q;
  logic [CHAN_ADDR_W-1:0] req_addr_q;
  logic [BEAT_W-1:0]      req_data_q;
  logic                   req_poison_q;
  logic [BUFFER_W-1:0]    req_buffer_q;
  logic                   req_late_q;

  // Beat of the previous cycle, in its refusal window
  logic                   window_refusable_q;
  logic                   window_write_q;
  logic [ID_W-1:0]        window_id_q;
  logic [CHAN_ADDR_W-1:0] window_addr_q;
  logic [BUFFER_W-1:0]    window_buffer_q;
  logic                   window_late_q;

  // Refused beat that waits one cycle before its replay
  logic                   park_valid_q;
  logic                   park_write_q;
  logic [ID_W-1:0]        park_id_q;
  logic [CHAN_ADDR_W-1:0] park_addr_q;
  logic [BUFFER_W-1:0]    park_buffer_q;

  // Gap choice of later replays
  logic [RANDOM_W-1:0]    random_q;

  logic                   reset_held_q;
  logic                   issue_valid_q;
  logic                   accept_valid_q;
  logic                   accept_write_q;
  logic [ID_W-1:0]        accept_id_q;

  // Response input register
  logic                   rsp_ready_q;
  logic                   pair_open_q;
  logic                   rsp_valid_q;
  logic                   rsp_second_q;
  logic                   rsp_write_q;
  logic [ID_W-1:0]        rsp_id_q;
  logic                   rsp_poison_q;
  logic [BEAT_W-1:0]      rsp_data_q;

  logic                   refusable;
  logic                   second_due;
  logic                   send_second;
  logic                   refused;
  logic                   replay;
  logic                   park;
  logic                   unpark;
  logic                   take;
  logic [WD_BUFFERS-1:0]  low_replay;
  logic [WD_BUFFERS-1:0]  low_unpark;
  logic [WD_BUFFERS-1:0]  low_take;
  logic [WD_BUFFERS-1:0]  select_low;
  logic [WD_BUFFERS-1:0]  select_high;
  logic [BEAT_W-1:0]      data_next;
  logic                   poison_next;
  logic                   transfer;
  logic                   replay_late;

  // ==============================================================
  // Beat selection
  // ==============================================================

  // A write's second beat follows its first even on the first clk_ch edge of
  // a reset, so the controller never sees half a write
  assign refusable   = req_valid_q & ~req_second_q;
  assign second_due  = req_valid_q & req_write_q & ~req_second_q;
  assign send_second = second_due & (~ch_reset | ~reset_held_q);

  // mc_req_refuse reaches the output register through this mux in one clk_ch
  // cycle, so that a refused beat replays two cycles after it left. A refused
  // late attempt waits a cycle in the park register and leaves three cycles
  // after it. A replay is late when the pseudo-random bit is set, so that the
  // later gaps of two and three cycles follow no period and one request's
  // attempts reach every clk_ch phase of a controller that accepts in one
  // cycle of any period up to 2,048 cycles. A replay right behind a late
  // attempt is late too, so that both park and keep their order.
  assign refused     = ~ch_reset & mc_req_refuse & window_refusable_q;
  assign replay      = refused & ~window_late_q;
  assign park        = refused & window_late_q;
  assign unpark      = ~ch_reset & park_valid_q;
  assign replay_late = random_q[0] | (refusable & req_late_q);

  // A write's first beat needs a cycle before it that carried nothing
  // refusable, so that a replay never meets its second beat. No request is
  // taken in the cycle after a late attempt or in the parked cycle, so that
  // the parked beat's slot is free and a replay never meets a new request.
  assign take = ~ch_reset
              & grant_valid
              & id_valid
              & ~second_due
              & ~(grant_write & refusable)
              & ~(refusable & req_late_q)
              & ~park
              & ~park_valid_q;

  // ==============================================================
  // Data selection
  // ==============================================================

  always_comb begin
    for (int k = 0; k < WD_BUFFERS; k++) begin
      low_replay[k]  = window_write_q & (window_buffer_q == BUFFER_W'(k));
      low_unpark[k]  = park_write_q & (park_buffer_q == BUFFER_W'(k));
      low_take[k]    = take & grant_write & (wd_issue_buffer == BUFFER_W'(k));
      select_low[k]  = replay ? low_replay[k] : unpark ? low_unpark[k] : low_take[k];
      select_high[k] = ~replay & ~unpark & send_second & (req_buffer_q == BUFFER_W'(k));
    end
  end

  always_comb begin
    data_next   = '0;
    poison_next = 1'b0;
    for (int k = 0; k < WD_BUFFERS; k++) begin
      data_next   = data_next
                  | (select_low[k] ? wd_line[k][BEAT_W-1:0] : '0)
                  | (select_high[k] ? wd_line[k][LINE_W-1:BEAT_W] : '0);
      poison_next = poison_next | ((select_low[k] | select_high[k]) & wd_line_poison[k]);
    end
  end

  // ==============================================================
  // Request output register
  // ==============================================================

  always_ff @(posedge clk_ch) begin
    req_data_q   <= data_next;
    req_poison_q <= poison_next;
    if (replay) begin
      req_valid_q  <= 1'b1;
      req_write_q  <= window_write_q;
      req_second_q <= 1'b0;
      req_id_q     <= window_id_q;
      req_addr_q   <= window_addr_q;
      req_buffer_q <= window_buffer_q;
      req_late_q   <= replay_late;
    end else if (unpark) begin
      req_valid_q  <= 1'b1;
      req_write_q  <= park_write_q;
      req_second_q <= 1'b0;
      req_id_q     <= park_id_q;
      req_addr_q   <= park_addr_q;
      req_buffer_q <= park_buffer_q;
      req_late_q   <= 1'b0;
    end else if (send_second) begin
      req_valid_q  <= 1'b1;
      req_write_q  <= 1'b1;
      req_second_q <= 1'b1;
      req_late_q   <= 1'b0;
    end else if (take) begin
      req_valid_q  <= 1'b1;
      req_write_q  <= grant_write;
      req_second_q <= 1'b0;
      req_id_q     <= id_next;
      req_addr_q   <= grant_addr;
      req_buffer_q <= wd_issue_buffer;
      req_late_q   <= 1'b0;
    end else begin
      req_valid_q  <= 1'b0;
      req_write_q  <= 1'b0;
      req_second_q <= 1'b0;
      req_id_q     <= '0;
      req_addr_q   <= '0;
      req_buffer_q <= '0;
      req_late_q   <= 1'b0;
    end
  end

  // Gap choice, x^16 + x^14 + x^13 + x^11 + 1
  always_ff @(posedge clk_ch) begin
    if (ch_reset)
      random_q <= RANDOM_SEED;
    else
      random_q <= {random_q[0] ^ random_q[2] ^ random_q[3] ^ random_q[5], random_q[RANDOM_W-1:1]};
  end

  // A refused late attempt waits here for one cycle; the cycle after a late
  // attempt takes no new request, so the register is free when it loads
  always_ff @(posedge clk_ch) begin
    park_valid_q <= park;
    if (park) begin
      park_write_q  <= window_write_q;
      park_id_q     <= window_id_q;
      park_addr_q   <= window_addr_q;
      park_buffer_q <= window_buffer_q;
    end
  end

  // ==============================================================
  // Refusal window
  // ==============================================================

  always_ff @(posedge clk_ch) begin
    window_refusable_q <= ~ch_reset & refusable;
    window_write_q     <= req_write_q;
    window_id_q        <= req_id_q;
    window_addr_q      <= req_addr_q;
    window_buffer_q    <= req_buffer_q;
    window_late_q      <= req_late_q;
  end

  // A beat not refused in the cycle after it is accepted
  always_ff @(posedge clk_ch) begin
    reset_held_q   <= ch_reset;
    issue_valid_q  <= take & ~replay;
    accept_valid_q <= ~ch_reset & window_refusable_q & ~mc_req_refuse;
    accept_write_q <= window_write_q;
    accept_id_q    <= window_id_q;
  end

  // ==============================================================
  // Response input register
  // ==============================================================

  // Read data comes as two consecutive transfers. Ready needs a free line
  // buffer unless only the high half of an open line can come next, and an
  // empty error queue, since each beat may raise one error event.
  assign transfer = mc_rsp_valid & rsp_ready_q;

  always_ff @(posedge clk_ch) begin
    if (ch_reset) begin
      rsp_ready_q <= 1'b0;
      pair_open_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_ready_q <= error_room & ~flush_pending & (line_free | (pair_open_q & ~rsp_ready_q));
      if (transfer)
        pair_open_q <= ~pair_open_q & ~mc_rsp_write;
      rsp_valid_q <= transfer;
    end
    rsp_second_q <= pair_open_q;
    rsp_write_q  <= mc_rsp_write;
    rsp_id_q     <= mc_rsp_id;
    rsp_poison_q <= mc_rsp_poison;
    rsp_data_q   <= mc_rsp_data;
  end

  // ==============================================================
  // Outputs
  // ==============================================================

  assign mc_req_valid     = req_valid_q;
  assign mc_req_write     = req_write_q;
  assign mc_req_second    = req_second_q;
  assign mc_req_id        = req_id_q;
  assign mc_req_addr      = req_addr_q;
  assign mc_req_data      = req_data_q;
  assign mc_req_poison    = req_poison_q;
  assign mc_rsp_ready     = rsp_ready_q;

  assign issue_valid      = issue_valid_q;
  assign port_refusable   = refusable;
  assign port_write       = req_write_q;
  assign port_addr        = req_addr_q;
  assign port_id          = req_id_q;
  assign window_refusable = window_refusable_q;
  assign window_addr      = window_addr_q;
  assign window_id        = window_id_q;
  assign park_valid       = park_valid_q;
  assign park_addr        = park_addr_q;
  assign park_id          = park_id_q;
  assign accept_valid     = accept_valid_q;
  assign accept_write     = accept_write_q;
  assign accept_id        = accept_id_q;

  assign rsp_valid        = rsp_valid_q;
  assign rsp_second       = rsp_second_q;
  assign rsp_write        = rsp_write_q;
  assign rsp_id           = rsp_id_q;
  assign rsp_poison       = rsp_poison_q;
  assign rsp_data         = rsp_data_q;

endmodule
