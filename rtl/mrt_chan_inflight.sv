// ==============================================================
// mrt_chan_inflight.sv  in-flight table, responses and completions
// ==============================================================

module mrt_chan_inflight
  import mrt_pkg::IDS, mrt_pkg::ID_W, mrt_pkg::TAG_W, mrt_pkg::SLOT_W, mrt_pkg::CPL_CREDITS,
         mrt_pkg::PERR_ID_NOT_IN_USE, mrt_pkg::PERR_KIND_MISMATCH, mrt_pkg::PERR_READ_POISON;
(
  input  logic                clk_core,
  input  logic                core_reset,
  input  logic                ch_reset,
  input  logic                first_half,

  // Issue
  input  logic                issue_event,
  input  logic                issue_write,
  input  logic [ID_W-1:0]     issue_id,
  input  logic [TAG_W-1:0]    issue_tag,
  output logic                id_valid,
  output logic [ID_W-1:0]     id_next,

  // Response beat
  input  logic                rsp_event,
  input  logic                rsp_second,
  input  logic                rsp_write,
  input  logic [ID_W-1:0]     rsp_id,
  input  logic                rsp_poison,

  // Line assembly
  output logic                line_open,
  output logic [SLOT_W-1:0]   line_slot,
  output logic                line_close,
  output logic                line_good,
  output logic                line_poison,

  // Reads flushed by a channel reset
  output logic                flush_valid,
  output logic [SLOT_W-1:0]   flush_slot,
  input  logic                flush_take,
  output logic                flush_pending,

  // Error events
  output logic                error_push,
  output logic [2:0]          error_kind,
  output logic [ID_W-1:0]     error_id,

  // Completion port
  output logic                cpl_valid,
  output logic [TAG_W-1:0]    cpl_tag,
  output logic                cpl_err,
  input  logic                cpl_credit
);

  localparam int CREDIT_W = $clog2(CPL_CREDITS + 1);

  // Table by controller id
  logic [IDS-1:0]      busy_q;
  logic [IDS-1:0]      write_q;
  logic [IDS-1:0]      done_q;
  logic [IDS-1:0]      done_err_q;
  logic [IDS-1:0]      flush_q;
  logic [TAG_W-1:0]    tag_q [IDS];

  // Line in assembly
  logic                line_good_q;
  logic [ID_W-1:0]     line_id_q;
  logic                line_poison_q;

  // Next free id
  logic                id_valid_q;
  logic [ID_W-1:0]     id_next_q;

  // Completion sender
  logic                cpl_credit_in_q;
  logic [CREDIT_W-1:0] cpl_credits_q;
  logic [IDS-1:0]      cpl_pick_q;
  logic [IDS-1:0]      cpl_last_q;
  logic                cpl_valid_q;
  logic [TAG_W-1:0]    cpl_tag_q;
  logic                cpl_err_q;

  // Flush line pick
  logic [IDS-1:0]      flush_pick_q;
  logic                flush_pending_q;
  logic [IDS-1:0]      flush_next;

  logic                rsp_busy;
  logic                rsp_kind_write;
  logic                read_ok;
  logic                write_ok;
  logic                read_open;
  logic                write_done;
  logic                read_close;
  logic                line_done;
  logic                line_poisoned;
  logic                cpl_fire;
  logic [IDS-1:0]      issue_hit;
  logic [IDS-1:0]      write_done_hit;
  logic [IDS-1:0]      line_done_hit;
  logic [IDS-1:0]      cpl_fire_hit;
  logic [IDS-1:0]      flush_take_hit;
  logic [IDS-1:0]      id_free;
  logic [IDS-1:0]      id_grant;
  logic [IDS-1:0]      cpl_candidates;
  logic [IDS-1:0]      cpl_above;
  logic [IDS-1:0]      cpl_grant_above;
  logic [IDS-1:0]      cpl_grant_all;
  logic [IDS-1:0]      cpl_grant;
  logic [TAG_W-1:0]    cpl_pick_tag;
  logic                cpl_pick_err;
  logic [IDS-1:0]      flush_candidates;
  logic [IDS-1:0]      flush_grant;
  logic [SLOT_W-1:0]   flush_pick_slot;

  function automatic logic [ID_W-1:0] encode(input logic [IDS-1:0] onehot);
    logic [ID_W-1:0] index;
    index = '0;
    for (int k = 0; k < IDS; k++)
      index = index | (onehot[k] ? ID_W'(k) : '0);
    return index;
  endfunction

  // ==============================================================
  // Response lookup
  // ==============================================================

  assign rsp_busy       = busy_q[rsp_id];
  assign rsp_kind_write = write_q[rsp_id];
  assign read_ok        = rsp_busy & ~rsp_kind_write;
  assign write_ok       = rsp_busy & rsp_kind_write;

  assign read_open      = rsp_event & ~rsp_second & ~rsp_write;
  assign write_done     = rsp_event & ~rsp_second & rsp_write;
  assign read_close     = rsp_event & rsp_second;
  assign line_done      = read_close & line_good_q;
  assign line_poisoned  = line_poison_q | rsp_poison;

  // The low half opens a line buffer whatever its id, so that the high half
  // has a place to go. Only a line whose id was a read in flight returns.
  always_ff @(posedge clk_core) begin
    if (core_reset || ch_reset) begin
      line_good_q <= 1'b0;
    end else if (read_open) begin
      line_good_q   <= read_ok;
      line_id_q     <= rsp_id;
      line_poison_q <= rsp_poison;
    end else if (read_close) begin
      line_good_q <= 1'b0;
    end
  end

  assign line_open   = read_open;
  assign line_slot   = tag_q[rsp_id][SLOT_W-1:0];
  assign line_close  = read_close;
  assign line_good   = line_good_q;
  assign line_poison = line_poisoned;

  // ==============================================================
  // Error events
  // ==============================================================

  // One event at most for each beat. The high half of a stray line is dropped
  // without a second event.
  assign error_push = (read_open & ~read_ok)
                    | (write_done & ~write_ok)
                    | (line_done & line_poisoned);
  assign error_kind = read_close ? PERR_READ_POISON
                    : (rsp_busy ? PERR_KIND_MISMATCH : PERR_ID_NOT_IN_USE);
  assign error_id   = read_close ? line_id_q : rsp_id;

  // ==============================================================
  // Table update
  // ==============================================================

  always_comb begin
    for (int k = 0; k < IDS; k++) begin
      issue_hit[k]      = issue_event & (issue_id == ID_W'(k));
      write_done_hit[k] = write_done & write_ok & (rsp_id == ID_W'(k));
      line_done_hit[k]  = line_done & (line_id_q == ID_W'(k));
      cpl_fire_hit[k]   = cpl_fire & cpl_pick_q[k];
      flush_take_hit[k] = flush_take & flush_pick_q[k];
    end
  end

  // A channel reset completes every id still waiting for its response, a
  // write with cpl_err and a read with a poisoned line
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      busy_q  <= '0;
      done_q  <= '0;
      flush_q <= '0;
    end else begin
      for (int k = 0; k < IDS; k++) begin
        if (issue_hit[k])
          busy_q[k] <= 1'b1;
        else if (write_done_hit[k] || line_done_hit[k] || ch_reset)
          busy_q[k] <= 1'b0;

        if (write_done_hit[k] || (ch_reset && busy_q[k] && write_q[k]))
          done_q[k] <= 1'b1;
        else if (cpl_fire_hit[k])
          done_q[k] <= 1'b0;

      end
      flush_q <= flush_next;
    end
  end

  always_comb begin
    for (int k = 0; k < IDS; k++) begin
      if (ch_reset && busy_q[k] && !write_q[k])
        flush_next[k] = 1'b1;
      else if (flush_take_hit[k])
        flush_next[k] = 1'b0;
      else
        flush_next[k] = flush_q[k];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < IDS; k++) begin
      if (issue_hit[k]) begin
        write_q[k] <= issue_write;
        tag_q[k]   <= issue_tag;
      end
      if (write_done_hit[k])
        done_err_q[k] <= 1'b0;
      else if (ch_reset && busy_q[k])
        done_err_q[k] <= 1'b1;
    end
  end

  // ==============================================================
  // Next free id
  // ==============================================================

  // Loaded at the core edge in the middle of a clk_ch cycle, after the issue
  // of the last clk_ch edge is masked, and stable at the next clk_ch edge.
  // An id freed meanwhile is offered a clk_ch cycle later.
  assign id_free = ~(busy_q | done_q | flush_q | issue_hit);

  mrt_chan_pick #(
    .WIDTH (IDS)
  ) u_id_pick (
    .request (id_free),
    .grant   (id_grant)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      id_valid_q <= 1'b0;
      id_next_q  <= '0;
    end else if (first_half) begin
      id_valid_q <= |id_free;
      id_next_q  <= encode(id_grant);
    end
  end

  assign id_valid = id_valid_q;
  assign id_next  = id_next_q;

  // ==============================================================
  // Completion sender
  // ==============================================================

  // Round robin from the id after the last one sent, so that no finished
  // write waits behind a stream of newer ones. The pick is kept one-hot.
  assign cpl_fire       = (|cpl_pick_q) & (cpl_credits_q != '0);
  assign cpl_candidates = done_q & ~cpl_fire_hit;

  always_comb begin
    logic above;
    above = 1'b0;
    for (int k = 0; k < IDS; k++) begin
      cpl_above[k] = cpl_candidates[k] & above;
      above        = above | cpl_last_q[k];
    end
  end

  mrt_chan_pick #(
    .WIDTH (IDS)
  ) u_cpl_pick_above (
    .request (cpl_above),
    .grant   (cpl_grant_above)
  );

  mrt_chan_pick #(
    .WIDTH (IDS)
  ) u_cpl_pick_all (
    .request (cpl_candidates),
    .grant   (cpl_grant_all)
  );

  assign cpl_grant = (|cpl_above) ? cpl_grant_above : cpl_grant_all;

  always_comb begin
    cpl_pick_tag = '0;
    cpl_pick_err = 1'b0;
    for (int k = 0; k < IDS; k++) begin
      cpl_pick_tag = cpl_pick_tag | (cpl_pick_q[k] ? tag_q[k] : '0);
      cpl_pick_err = cpl_pick_err | (cpl_pick_q[k] & done_err_q[k]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cpl_credit_in_q <= 1'b0;
      cpl_credits_q   <= CREDIT_W'(CPL_CREDITS);
      cpl_pick_q      <= '0;
      cpl_last_q      <= '0;
      cpl_valid_q     <= 1'b0;
      cpl_tag_q       <= '0;
      cpl_err_q       <= 1'b0;
    end else begin
      cpl_credit_in_q <= cpl_credit;
      cpl_credits_q   <= cpl_credits_q + CREDIT_W'(cpl_credit_in_q) - CREDIT_W'(cpl_fire);
      cpl_pick_q      <= cpl_grant;
      if (cpl_fire)
        cpl_last_q <= cpl_pick_q;
      cpl_valid_q     <= cpl_fire;
      cpl_tag_q       <= cpl_fire ? cpl_pick_tag : '0;
      cpl_err_q       <= cpl_fire & cpl_pick_err;
    end
  end

  assign cpl_valid = cpl_valid_q;
  assign cpl_tag   = cpl_tag_q;
  assign cpl_err   = cpl_err_q;

  // ==============================================================
  // Flushed reads
  // ==============================================================

  assign flush_candidates = flush_q & ~flush_take_hit;

  mrt_chan_pick #(
    .WIDTH (IDS)
  ) u_flush_pick (
    .request (flush_candidates),
    .grant   (flush_grant)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset)
      flush_pick_q <= '0;
    else
      flush_pick_q <= flush_grant;
  end

  always_comb begin
    flush_pick_slot = '0;
    for (int k = 0; k < IDS; k++)
      flush_pick_slot = flush_pick_slot | (flush_pick_q[k] ? tag_q[k][SLOT_W-1:0] : '0);
  end

  // Read by clk_ch registers, so it changes only at the core edge in the
  // middle of a clk_ch cycle
  always_ff @(posedge clk_core) begin
    if (core_reset)
      flush_pending_q <= 1'b0;
    else if (first_half)
      flush_pending_q <= |flush_next;
  end

  assign flush_valid   = |flush_pick_q;
  assign flush_slot    = flush_pick_slot;
  assign flush_pending = flush_pending_q;

endmodule
