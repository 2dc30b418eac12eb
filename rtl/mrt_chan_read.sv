// ==============================================================
// mrt_chan_read.sv  read line buffers and line return
// ==============================================================

module mrt_chan_read
  import mrt_pkg::BEAT_W, mrt_pkg::SLOT_W;
(
  input  logic                clk_core,
  input  logic                core_reset,
  input  logic                ch_reset,
  input  logic                first_half,
  input  logic                scan_en,

  // Response beat data
  input  logic [BEAT_W-1:0]   rsp_data,

  // Line assembly
  input  logic                line_open,
  input  logic [SLOT_W-1:0]   line_slot,
  input  logic                line_close,
  input  logic                line_good,
  input  logic                line_poison,
  output logic                line_free,

  // Reads flushed by a channel reset
  input  logic                flush_valid,
  input  logic [SLOT_W-1:0]   flush_slot,
  output logic                flush_take,

  // Line return port
  output logic                rd_req,
  input  logic                rd_gnt,
  output logic                rd_valid,
  output logic [BEAT_W-1:0]   rd_data,
  output logic [SLOT_W-1:0]   rd_slot,
  output logic                rd_poison
);

  localparam int LINES = 2;

  typedef enum logic [1:0] {
    LINE_EMPTY,
    LINE_ASSEMBLY,
    LINE_HELD,
    LINE_RETURN
  } line_state_t;

  // Line buffers
  line_state_t       state_q    [LINES];
  line_state_t       state_next [LINES];
  logic              line_free_q;
  logic [LINES-1:0]  low_clk;
  logic [LINES-1:0]  high_clk;
  logic [BEAT_W-1:0] low_data  [LINES];
  logic [BEAT_W-1:0] high_data [LINES];
  logic [SLOT_W-1:0] slot_q  [LINES];
  logic [LINES-1:0]  poison_q;
  logic [LINES-1:0]  zero_q;
  logic              assembly_q;

  // Held lines in completion order
  logic [LINES-1:0]  order_q;
  logic [1:0]        held_count_q;

  // Line return
  logic              gnt_q;
  logic              high_next_q;
  logic              return_line_q;
  logic              rd_req_q;
  logic              rd_valid_q;
  logic [BEAT_W-1:0] rd_data_q;
  logic [SLOT_W-1:0] rd_slot_q;
  logic              rd_poison_q;

  logic [LINES-1:0]  empty;
  logic              target;
  logic              fill;
  logic              push;
  logic              push_line;
  logic              start;
  logic              head;
  logic              beat_line;
  logic [LINES-1:0]  low_load;
  logic [LINES-1:0]  high_load;
  logic [LINES-1:0]  send_low;
  logic [LINES-1:0]  send_high;
  logic [BEAT_W-1:0] data_next;

  // ==============================================================
  // Buffer choice
  // ==============================================================

  // The port takes a low half only when a buffer is empty, and a flushed read
  // takes one only while the port takes nothing
  always_comb begin
    for (int b = 0; b < LINES; b++)
      empty[b] = state_q[b] == LINE_EMPTY;
  end

  assign target     = ~empty[0];
  assign fill       = flush_valid & |empty & ~line_open & ~line_close;
  assign flush_take = fill;

  // ==============================================================
  // Data halves
  // ==============================================================

  always_comb begin
    for (int b = 0; b < LINES; b++) begin
      low_load[b]  = line_open & (target == 1'(b));
      high_load[b] = line_close & (assembly_q == 1'(b));
    end
  end

  for (genvar b = 0; b < LINES; b++) begin : g_line
    mrt_clk_gate u_low_gate (
      .clk         (clk_core),
      .enable      (low_load[b]),
      .test_enable (scan_en),
      .gclk        (low_clk[b])
    );

    mrt_clk_gate u_high_gate (
      .clk         (clk_core),
      .enable      (high_load[b]),
      .test_enable (scan_en),
      .gclk        (high_clk[b])
    );

    logic [BEAT_W-1:0] low_q;
    logic [BEAT_W-1:0] high_q;

    always_ff @(posedge low_clk[b]) begin
      low_q <= rsp_data;
    end

    always_ff @(posedge high_clk[b]) begin
      high_q <= rsp_data;
    end

    assign low_data[b]  = low_q;
    assign high_data[b] = high_q;
  end

  // ==============================================================
  // Buffer state
  // ==============================================================

  // A flushed read becomes a held line of zero data with poison
  assign push      = (line_close & line_good) | fill;
  assign push_line = fill ? target : assembly_q;
  assign start     = gnt_q & (held_count_q != 2'd0);
  assign head      = order_q[0];

  always_comb begin
    for (int b = 0; b < LINES; b++) begin
      if (line_open && target == 1'(b))
        state_next[b] = LINE_ASSEMBLY;
      else if (line_close && assembly_q == 1'(b))
        state_next[b] = line_good ? LINE_HELD : LINE_EMPTY;
      else if (fill && target == 1'(b))
        state_next[b] = LINE_HELD;
      else if (start && head == 1'(b))
        state_next[b] = LINE_RETURN;
      else if (high_next_q && return_line_q == 1'(b))
        state_next[b] = LINE_EMPTY;
      else if (ch_reset && state_q[b] == LINE_ASSEMBLY)
        state_next[b] = LINE_EMPTY;
      else
        state_next[b] = state_q[b];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < LINES; b++) begin
      if (core_reset)
        state_q[b] <= LINE_EMPTY;
      else
        state_q[b] <= state_next[b];
    end
  end

  // Read by clk_ch registers, so it changes only at the core edge in the
  // middle of a clk_ch cycle
  always_ff @(posedge clk_core) begin
    if (core_reset)
      line_free_q <= 1'b0;
    else if (first_half)
      line_free_q <= (state_next[0] == LINE_EMPTY) | (state_next[1] == LINE_EMPTY);
  end

  assign line_free = line_free_q;

  always_ff @(posedge clk_core) begin
    if (line_open)
      assembly_q <= target;
    for (int b = 0; b < LINES; b++) begin
      if (line_open && target == 1'(b)) begin
        slot_q[b] <= line_slot;
        zero_q[b] <= 1'b0;
      end else if (fill && target == 1'(b)) begin
        slot_q[b]   <= flush_slot;
        zero_q[b]   <= 1'b1;
        poison_q[b] <= 1'b1;
      end
      if (line_close && assembly_q == 1'(b))
        poison_q[b] <= line_poison;
    end
  end

  // Two entries of line numbers, oldest first
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      held_count_q <= 2'd0;
    end else begin
      held_count_q <= held_count_q + 2'(push) - 2'(start);
      if (start) begin
        order_q[0] <= (push && held_count_q == 2'd1) ? push_line : order_q[1];
        if (push)
          order_q[1] <= push_line;
      end else if (push) begin
        order_q[held_count_q[0]] <= push_line;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset)
      rd_req_q <= 1'b0;
    else
      rd_req_q <= push;
  end

  // ==============================================================
  // Line return
  // ==============================================================

  // rd_gnt in cycle g gives the low half in g+2 and the high half in g+3
  assign beat_line = high_next_q ? return_line_q : head;

  always_comb begin
    for (int b = 0; b < LINES; b++) begin
      send_low[b]  = start & (head == 1'(b)) & ~zero_q[b];
      send_high[b] = high_next_q & (return_line_q == 1'(b)) & ~zero_q[b];
    end
  end

  always_comb begin
    data_next = '0;
    for (int b = 0; b < LINES; b++)
      data_next = data_next | (send_low[b] ? low_data[b] : '0) | (send_high[b] ? high_data[b] : '0);
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      gnt_q       <= 1'b0;
      high_next_q <= 1'b0;
      rd_valid_q  <= 1'b0;
      rd_data_q   <= '0;
      rd_slot_q   <= '0;
      rd_poison_q <= 1'b0;
    end else begin
      gnt_q       <= rd_gnt;
      high_next_q <= start;
      rd_valid_q  <= start | high_next_q;
      rd_data_q   <= data_next;
      rd_slot_q   <= (start | high_next_q) ? slot_q[beat_line] : '0;
      rd_poison_q <= (start | high_next_q) & poison_q[beat_line];
    end
    if (start)
      return_line_q <= head;
  end

  assign rd_req    = rd_req_q;
  assign rd_valid  = rd_valid_q;
  assign rd_data   = rd_data_q;
  assign rd_slot   = rd_slot_q;
  assign rd_poison = rd_poison_q;

endmodule
