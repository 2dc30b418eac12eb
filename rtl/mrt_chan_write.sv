// ==============================================================
// mrt_chan_write.sv  write data buffers of the 512-to-256 gearbox
// ==============================================================

module mrt_chan_write
  import mrt_pkg::WD_BUFFERS, mrt_pkg::LINE_W;
(
  input  logic                              clk_core,
  input  logic                              core_reset,
  input  logic                              ch_reset,
  input  logic                              scan_en,

  // Write data port
  input  logic                              wd_valid,
  input  logic [LINE_W-1:0]                 wd_data,
  input  logic                              wd_poison,
  output logic                              wd_credit,

  // Write issued, write accepted
  input  logic                              issue_write,
  input  logic                              accept_write,

  // Buffers toward the controller port
  output logic                              wd_ready,
  output logic [$clog2(WD_BUFFERS)-1:0]     wd_issue_buffer,
  output logic [WD_BUFFERS-1:0][LINE_W-1:0] wd_line,
  output logic [WD_BUFFERS-1:0]             wd_line_poison
);

  localparam int BUFFER_W = $clog2(WD_BUFFERS);
  localparam int COUNT_W  = $clog2(WD_BUFFERS + 1);

  logic [WD_BUFFERS-1:0]             line_clk;
  logic [WD_BUFFERS-1:0]             held_q;
  logic [WD_BUFFERS-1:0]             issued_q;
  logic [BUFFER_W-1:0]               fill_ptr_q;
  logic [BUFFER_W-1:0]               issue_ptr_q;
  logic [BUFFER_W-1:0]               free_ptr_q;
  logic [COUNT_W-1:0]                owed_q;
  logic                              wd_credit_q;

  logic [WD_BUFFERS-1:0]             fill;
  logic                              issue_held;
  logic [COUNT_W-1:0]                freed;

  function automatic logic [BUFFER_W-1:0] next_ptr(input logic [BUFFER_W-1:0] ptr);
    return (ptr == BUFFER_W'(WD_BUFFERS - 1)) ? '0 : ptr + BUFFER_W'(1);
  endfunction

  // ==============================================================
  // Buffers
  // ==============================================================

  // Lines fill in arrival order, which is the dispatch order of the writes
  always_comb begin
    for (int k = 0; k < WD_BUFFERS; k++)
      fill[k] = wd_valid & (fill_ptr_q == BUFFER_W'(k));
  end

  for (genvar k = 0; k < WD_BUFFERS; k++) begin : g_line
    mrt_clk_gate u_line_gate (
      .clk         (clk_core),
      .enable      (fill[k]),
      .test_enable (scan_en),
      .gclk        (line_clk[k])
    );

    logic [LINE_W-1:0] line_q;
    logic              poison_q;

    always_ff @(posedge line_clk[k]) begin
      line_q   <= wd_data;
      poison_q <= wd_poison;
    end

    assign wd_line[k]        = line_q;
    assign wd_line_poison[k] = poison_q;
  end

  // ==============================================================
  // Buffer state
  // ==============================================================

  // A buffer is held from its fill until its write issues, and then kept for
  // replays until the write passes its refusal window. A channel reset frees
  // every issued buffer, whose writes are then completed with an error.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      held_q      <= '0;
      issued_q    <= '0;
      fill_ptr_q  <= '0;
      issue_ptr_q <= '0;
      free_ptr_q  <= '0;
    end else begin
      for (int k = 0; k < WD_BUFFERS; k++) begin
        if (fill[k])
          held_q[k] <= 1'b1;
        else if (issue_write && issue_ptr_q == BUFFER_W'(k))
          held_q[k] <= 1'b0;

        if (ch_reset)
          issued_q[k] <= 1'b0;
        else if (issue_write && issue_ptr_q == BUFFER_W'(k))
          issued_q[k] <= 1'b1;
        else if (accept_write && free_ptr_q == BUFFER_W'(k))
          issued_q[k] <= 1'b0;
      end

      if (wd_valid)
        fill_ptr_q <= next_ptr(fill_ptr_q);
      if (issue_write)
        issue_ptr_q <= next_ptr(issue_ptr_q);
      if (ch_reset)
        free_ptr_q <= issue_ptr_q;
      else if (accept_write)
        free_ptr_q <= next_ptr(free_ptr_q);
    end
  end

  // ==============================================================
  // Credits
  // ==============================================================

  always_comb begin
    freed = '0;
    if (ch_reset) begin
      for (int k = 0; k < WD_BUFFERS; k++)
        freed = freed + COUNT_W'(issued_q[k]);
    end else if (accept_write) begin
      freed = COUNT_W'(1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      owed_q      <= '0;
      wd_credit_q <= 1'b0;
    end else begin
      owed_q      <= owed_q + freed - COUNT_W'(owed_q != '0);
      wd_credit_q <= owed_q != '0;
    end
  end

  // ==============================================================
  // Outputs
  // ==============================================================

  // The data of the next write counts as ready in the cycle it arrives, since
  // the queue registers ready a cycle ahead of its select
  always_comb begin
    issue_held = 1'b0;
    for (int k = 0; k < WD_BUFFERS; k++)
      issue_held = issue_held | (held_q[k] & (issue_ptr_q == BUFFER_W'(k)));
  end

  assign wd_ready        = issue_held | (wd_valid & fill_ptr_q == issue_ptr_q);
  assign wd_issue_buffer = issue_ptr_q;
  assign wd_credit       = wd_credit_q;

endmodule
