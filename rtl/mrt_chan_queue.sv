// ==============================================================
// mrt_chan_queue.sv  request queue with same-line hazard match
// ==============================================================

module mrt_chan_queue
  import mrt_pkg::QUEUE_DEPTH, mrt_pkg::CHAN_ADDR_W, mrt_pkg::TAG_W, mrt_pkg::SLOT_W, mrt_pkg::ID_W;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   ch_reset,
  input  logic                   first_half,

  // Dispatch port
  input  logic                   dsp_valid,
  input  logic                   dsp_cmd,
  input  logic [CHAN_ADDR_W-1:0] dsp_addr,
  input  logic [TAG_W-1:0]       dsp_tag,
  input  logic [SLOT_W-1:0]      dsp_slot,
  output logic                   dsp_credit,

  // Data of the next write in its buffer
  input  logic                   wd_ready,

  // Issue, refusal window and acceptance
  input  logic                   issue_event,
  input  logic                   issue_write,
  input  logic                   port_refusable,
  input  logic [CHAN_ADDR_W-1:0] port_addr,
  input  logic [ID_W-1:0]        port_id,
  input  logic                   window_refusable,
  input  logic [CHAN_ADDR_W-1:0] window_addr,
  input  logic [ID_W-1:0]        window_id,
  input  logic                   park_valid,
  input  logic [CHAN_ADDR_W-1:0] park_addr,
  input  logic [ID_W-1:0]        park_id,
  input  logic                   accept_event,
  input  logic [ID_W-1:0]        accept_id,

  // Oldest ready request
  output logic                   grant_valid,
  output logic                   grant_write,
  output logic [CHAN_ADDR_W-1:0] grant_addr,
  output logic [TAG_W-1:0]       grant_tag
);

  localparam int SEQ_W = $clog2(DEPTH);

  // Input register
  logic                   in_valid_q;
  logic                   in_write_q;
  logic [CHAN_ADDR_W-1:0] in_addr_q;
  logic [TAG_W-1:0]       in_tag_q;

  // Entries
  logic [DEPTH-1:0]       valid_q;
  logic [DEPTH-1:0]       write_q;
  logic [CHAN_ADDR_W-1:0] addr_q    [DEPTH];
  logic [TAG_W-1:0]       tag_q     [DEPTH];
  logic [SEQ_W-1:0]       seq_q     [DEPTH];
  logic [DEPTH-2:0]       depend_q  [DEPTH];
  logic [DEPTH-1:0]       wait_q;
  logic [ID_W-1:0]        wait_id_q [DEPTH];
  logic [DEPTH-1:0]       ready_q;

  // Allocation, write order, grant
  logic [DEPTH-1:0]       alloc_q;
  logic [SEQ_W-1:0]       write_in_seq_q;
  logic [SEQ_W-1:0]       write_out_seq_q;
  logic [DEPTH-1:0]       grant_q;
  logic                   grant_valid_q;
  logic                   grant_write_q;
  logic                   dsp_credit_q;

  logic [DEPTH-1:0]       enqueue;
  logic [DEPTH-1:0]       taken;
  logic [DEPTH-1:0]       valid_next;
  logic [DEPTH-1:0]       alloc_next;
  logic [DEPTH-1:0]       same_line;
  logic [DEPTH-1:0]       depend_new;
  logic                   port_hit;
  logic                   window_hit;
  logic                   park_hit;
  logic                   wait_new;
  logic [ID_W-1:0]        wait_id_new;
  logic                   ready_new;
  logic [DEPTH-1:0]       write_turn;
  logic [DEPTH-1:0]       depend_any;
  logic [DEPTH-1:0]       depend_taken;
  logic [DEPTH-1:0]       ready_next;
  logic [DEPTH-1:0]       ready_now;
  logic [DEPTH-1:0]       grant_next;

  // ==============================================================
  // Input register
  // ==============================================================

  // Reads keep their ROB slot and writes their tag index in one field
  always_ff @(posedge clk_core) begin
    if (core_reset)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= dsp_valid;
    in_write_q <= dsp_cmd;
    in_addr_q  <= dsp_addr;
    in_tag_q   <= dsp_cmd ? dsp_tag : TAG_W'(dsp_slot);
  end

  // ==============================================================
  // Allocation
  // ==============================================================

  // An entry frees in the core cycle after its request is taken by the port
  assign enqueue    = in_valid_q ? alloc_q : '0;
  assign taken      = issue_event ? grant_q : '0;
  assign valid_next = enqueue | (valid_q & ~taken);

  mrt_chan_pick #(
    .WIDTH (DEPTH)
  ) u_alloc_pick (
    .request (~valid_next),
    .grant   (alloc_next)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      valid_q <= '0;
      alloc_q <= DEPTH'(1);
    end else begin
      valid_q <= valid_next;
      alloc_q <= alloc_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset)
      dsp_credit_q <= 1'b0;
    else
      dsp_credit_q <= issue_event;
  end

  // ==============================================================
  // Same-line match of the new request
  // ==============================================================

  // Against every queue entry, and against the beats on the port, in the
  // refusal window and in the park register, whose queue entries have
  // already been freed
  always_comb begin
    for (int j = 0; j < DEPTH; j++)
      same_line[j] = valid_q[j] & (addr_q[j] == in_addr_q);
  end

  assign depend_new  = same_line & ~taken;
  assign port_hit    = ~ch_reset & port_refusable & (port_addr == in_addr_q);
  assign window_hit  = ~ch_reset & window_refusable & (window_addr == in_addr_q);
  assign park_hit    = ~ch_reset & park_valid & (park_addr == in_addr_q);
  assign wait_new    = port_hit | window_hit | park_hit;
  assign wait_id_new = port_hit ? port_id : window_hit ? window_id : park_id;

  // ==============================================================
  // Entry state
  // ==============================================================

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (enqueue[i]) begin
        write_q[i] <= in_write_q;
        addr_q[i]  <= in_addr_q;
        tag_q[i]   <= in_tag_q;
        seq_q[i]   <= write_in_seq_q;
      end
    end
  end

  // Same-line dependences, row i without column i
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          if (enqueue[i])
            depend_q[i][j] <= depend_new[j];
          else if (taken[j])
            depend_q[i][j] <= 1'b0;
        end else if (j > i) begin
          if (enqueue[i])
            depend_q[i][j-1] <= depend_new[j];
          else if (taken[j])
            depend_q[i][j-1] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      depend_any[i]   = |depend_q[i];
      depend_taken[i] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i)
          depend_taken[i] = depend_taken[i] | (depend_q[i][j] & taken[j]);
        else if (j > i)
          depend_taken[i] = depend_taken[i] | (depend_q[i][j-1] & taken[j]);
      end
    end
  end

  // A request whose older same-line request has just left waits for that
  // request's id to pass its refusal window. A channel reset ends every wait,
  // because the requests in the window are then completed with an error.
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (core_reset || ch_reset) begin
        wait_q[i] <= 1'b0;
      end else if (enqueue[i]) begin
        wait_q[i]    <= wait_new;
        wait_id_q[i] <= wait_id_new;
      end else if (valid_q[i] && depend_taken[i]) begin
        wait_q[i]    <= 1'b1;
        wait_id_q[i] <= port_id;
      end else if (accept_event && wait_id_q[i] == accept_id) begin
        wait_q[i] <= 1'b0;
      end
    end
  end

  // ==============================================================
  // Write order
  // ==============================================================

  // Writes are numbered on entry and leave in that order, matching the order
  // in which their data fills the write buffers
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_in_seq_q  <= '0;
      write_out_seq_q <= '0;
    end else begin
      if (in_valid_q && in_write_q)
        write_in_seq_q <= write_in_seq_q + SEQ_W'(1);
      if (issue_event && issue_write)
        write_out_seq_q <= write_out_seq_q + SEQ_W'(1);
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      write_turn[i] = (seq_q[i] == write_out_seq_q) & wd_ready;
  end

  // ==============================================================
  // Ready
  // ==============================================================

  // Registered a cycle ahead of the select to keep the age matrix alone in its
  // cycle. The entry that the port has just taken is masked in both cycles.
  assign ready_new = ~|depend_new
                   & ~wait_new
                   & (~in_write_q | ((write_in_seq_q == write_out_seq_q) & wd_ready));

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (enqueue[i])
        ready_next[i] = ready_new;
      else
        ready_next[i] = valid_q[i]
                      & ~taken[i]
                      & ~depend_any[i]
                      & ~wait_q[i]
                      & (~write_q[i] | write_turn[i]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset)
      ready_q <= '0;
    else
      ready_q <= ready_next;
  end

  // ==============================================================
  // Oldest ready select
  // ==============================================================

  assign ready_now = ready_q & ~taken;

  mrt_chan_age #(
    .DEPTH (DEPTH)
  ) u_age (
    .clk_core (clk_core),
    .enqueue  (enqueue),
    .ready    (ready_now),
    .oldest   (grant_next)
  );

  // Loaded once a clk_ch cycle, at the core edge in its middle, and taken by
  // the port at the next clk_ch edge
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      grant_q       <= '0;
      grant_valid_q <= 1'b0;
      grant_write_q <= 1'b0;
    end else if (first_half) begin
      grant_q       <= grant_next;
      grant_valid_q <= |ready_now;
      grant_write_q <= |(grant_next & write_q);
    end
  end

  // ==============================================================
  // Selected request
  // ==============================================================

  always_comb begin
    grant_addr = '0;
    grant_tag  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      grant_addr = grant_addr | (grant_q[i] ? addr_q[i] : '0);
      grant_tag  = grant_tag | (grant_q[i] ? tag_q[i] : '0);
    end
  end

  assign grant_valid = grant_valid_q;
  assign grant_write = grant_write_q;
  assign dsp_credit  = dsp_credit_q;

endmodule
