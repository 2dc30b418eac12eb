// ==============================================================
// mrt_wd_sched.sv  owed write lines and write-data bus scheduler
// ==============================================================

module mrt_wd_sched
  import mrt_pkg::NUM_CHAN, mrt_pkg::WLINE_W;
(
  input  logic                clk,
  input  logic                rst_n,

  // Decoded write to a partition
  input  logic                write_valid,
  input  logic [2:0]          write_chan,
  input  logic [WLINE_W-1:0]  write_line,

  // Write-data buffers freed by the partitions
  input  logic [NUM_CHAN-1:0] wd_credit,

  // Line read for the bus
  output logic                read_valid,
  output logic [WLINE_W-1:0]  read_line,
  output logic [NUM_CHAN-1:0] sent_pick,
  output logic [WLINE_W-1:0]  sent_line
);

  localparam int LINES    = mrt_pkg::WLINES;
  localparam int CREDIT_W = $clog2(mrt_pkg::WD_BUFFERS + 1);

  // ------------------------------------------------------------
  // New write line, one a cycle at most
  // ------------------------------------------------------------

  logic [NUM_CHAN-1:0] new_hit_q;
  logic [WLINE_W-1:0]  new_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      new_hit_q <= '0;
    else
      new_hit_q <= {NUM_CHAN{write_valid}} & (NUM_CHAN'(1) << write_chan);
  end

  always_ff @(posedge clk) begin
    new_line_q <= write_line;
  end

  // ------------------------------------------------------------
  // Owed lists, linked through the lines
  // ------------------------------------------------------------

  logic [WLINE_W-1:0]                next_line_q [LINES];
  logic [NUM_CHAN-1:0][WLINE_W-1:0]  head_q;
  logic [NUM_CHAN-1:0][WLINE_W-1:0]  tail_q;
  logic [NUM_CHAN-1:0]               nonempty_q;
  logic [NUM_CHAN-1:0]               popped_q;
  logic [NUM_CHAN-1:0][CREDIT_W-1:0] credit_q;
  logic [NUM_CHAN-1:0]               credit_in_q;
  logic [NUM_CHAN-1:0]               open_q;

  // ------------------------------------------------------------
  // Scheduler
  // ------------------------------------------------------------

  logic [NUM_CHAN-1:0]              eligible;
  logic [NUM_CHAN-1:0]              priority_mask_q;
  logic [NUM_CHAN-1:0]              masked;
  logic [NUM_CHAN-1:0]              masked_below;
  logic [NUM_CHAN-1:0]              eligible_below;
  logic [NUM_CHAN-1:0]              pick;
  logic [NUM_CHAN-1:0]              pick_below;
  logic [NUM_CHAN-1:0]              pop;
  logic [NUM_CHAN-1:0]              bypass;
  logic [NUM_CHAN-1:0]              append;
  logic [NUM_CHAN-1:0][WLINE_W-1:0] candidate_line;
  logic                             masked_found;
  logic [WLINE_W-1:0]               masked_line;
  logic                             eligible_found;
  logic [WLINE_W-1:0]               eligible_line;
  logic [WLINE_W-1:0]               line_after_sent;

  // open_q marks a partition with a free buffer that was not picked in the
  // last cycle. A picked partition sits out one cycle while its list head
  // is read from the link of the line just sent. A partition drains at most
  // one line in four core cycles, so this costs no bus cycles.
  assign eligible = open_q & (nonempty_q | new_hit_q);
  assign masked   = eligible & priority_mask_q;

  assign masked_below[0]   = 1'b0;
  assign eligible_below[0] = 1'b0;
  assign pick_below[0]     = 1'b0;

  for (genvar p = 1; p < NUM_CHAN; p++) begin : g_below
    assign masked_below[p]   = |masked[p-1:0];
    assign eligible_below[p] = |eligible[p-1:0];
    assign pick_below[p]     = |pick[p-1:0];
  end

  // Round robin from the partition after the last pick
  assign pick   = masked_found ? (masked & ~masked_below) : (eligible & ~eligible_below);
  assign pop    = pick & nonempty_q;
  assign bypass = pick & ~nonempty_q;
  assign append = new_hit_q & ~bypass;

  // The read address comes from trees of line selects beside the one-hot
  // pick, which then feeds only registers. An empty list passes the new
  // line straight to the bus.
  for (genvar p = 0; p < NUM_CHAN; p++) begin : g_candidate
    assign candidate_line[p] = nonempty_q[p] ? head_q[p] : new_line_q;
  end

  mrt_first_line #(
    .CHANS  (NUM_CHAN),
    .LINE_W (WLINE_W)
  ) u_masked_line (
    .request (masked),
    .line    (candidate_line),
    .found   (masked_found),
    .first   (masked_line)
  );

  mrt_first_line #(
    .CHANS  (NUM_CHAN),
    .LINE_W (WLINE_W)
  ) u_eligible_line (
    .request (eligible),
    .line    (candidate_line),
    .found   (eligible_found),
    .first   (eligible_line)
  );

  assign read_valid = eligible_found;
  assign read_line  = masked_found ? masked_line : eligible_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask_q <= '1;
      sent_pick       <= '0;
    end else begin
      if (read_valid)
        priority_mask_q <= pick_below;
      sent_pick <= pick;
    end
  end

  always_ff @(posedge clk) begin
    sent_line <= read_line;
  end

  // ------------------------------------------------------------
  // List update
  // ------------------------------------------------------------

  logic [WLINE_W-1:0] new_tail;
  logic               new_list_nonempty;

  always_comb begin
    new_tail          = '0;
    new_list_nonempty = 1'b0;
    for (int p = 0; p < NUM_CHAN; p++) begin
      new_tail          = new_tail | ({WLINE_W{new_hit_q[p]}} & tail_q[p]);
      new_list_nonempty = new_list_nonempty | (new_hit_q[p] & nonempty_q[p]);
    end
  end

  // A new line behind lines already owed is linked to the tail
  always_ff @(posedge clk) begin
    if (new_list_nonempty)
      next_line_q[new_tail] <= new_line_q;
  end

  assign line_after_sent = next_line_q[sent_line];

  // A list holds one line when its head is its tail. The head is stale only
  // in the cycle after a pop, when the list cannot pop again.
  for (genvar p = 0; p < NUM_CHAN; p++) begin : g_list
    logic last_line;

    assign last_line = (head_q[p] == tail_q[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        nonempty_q[p]  <= 1'b0;
        popped_q[p]    <= 1'b0;
        credit_q[p]    <= CREDIT_W'(mrt_pkg::WD_BUFFERS);
        credit_in_q[p] <= 1'b0;
        open_q[p]      <= 1'b0;
      end else begin
        nonempty_q[p]  <= append[p] | (nonempty_q[p] & ~(pop[p] & last_line));
        popped_q[p]    <= pop[p];
        credit_q[p]    <= credit_q[p] + CREDIT_W'(credit_in_q[p]) - CREDIT_W'(pick[p]);
        credit_in_q[p] <= wd_credit[p];
        open_q[p]      <= ~pick[p] & ((credit_q[p] != '0) | credit_in_q[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (append[p] & ~nonempty_q[p])
        head_q[p] <= new_line_q;
      else if (popped_q[p] & nonempty_q[p])
        head_q[p] <= line_after_sent;
      if (append[p])
        tail_q[p] <= new_line_q;
    end
  end

endmodule
