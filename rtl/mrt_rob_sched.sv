// ==============================================================
// mrt_rob_sched.sv  read return grant scheduler
// ==============================================================

module mrt_rob_sched
  import mrt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Partition requests and grants
  input  logic [NUM_CHAN-1:0] rd_req,
  output logic [NUM_CHAN-1:0] rd_gnt,

  // Partition of the reorder buffer head
  input  logic                head_valid,
  input  logic [2:0]          head_chan,

  // Partitions whose low and high beats reach the beat registers in the
  // next cycle
  output logic [NUM_CHAN-1:0] steer_low,
  output logic [NUM_CHAN-1:0] steer_high
);

  localparam int COUNT_MAX = 3;

  logic [NUM_CHAN-1:0]                request_seen;
  logic [NUM_CHAN-1:0][COUNT_MAX-1:0] request_count;
  logic [NUM_CHAN-1:0]                eligible;
  logic [NUM_CHAN-1:0]                head_onehot;
  logic                               head_first;
  logic [NUM_CHAN-1:0]                rotate_choice;
  logic [NUM_CHAN-1:0]                grant;
  logic [NUM_CHAN-1:0]                grant_delay;

  // ------------------------------------------------------------
  // Request registers
  // ------------------------------------------------------------

  // Each request pulse is registered beside its partition before any
  // logic. The count of a partition then lags by one cycle, so it never
  // exceeds the lines that the partition holds.
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_seen <= '0;
    else
      request_seen <= rd_req;
  end

  // ------------------------------------------------------------
  // Grant choice
  // ------------------------------------------------------------

  // Lines held and not granted last cycle. Bit 0 of a count is set while
  // the count is not 0.
  always_comb begin
    for (int p = 0; p < NUM_CHAN; p++)
      eligible[p] = request_count[p][0] & ~rd_gnt[p];
  end

  // Head partition first
  assign head_onehot = NUM_CHAN'(1) << head_chan;
  assign head_first  = head_valid & |(eligible & head_onehot);

  // Round robin from the partition after the last grant
  mrt_round_robin #(
    .WIDTH (NUM_CHAN)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .taken   (grant),
    .choice  (rotate_choice)
  );

  assign grant = head_first ? head_onehot : rotate_choice;

  // ------------------------------------------------------------
  // Request counts
  // ------------------------------------------------------------

  // Each count is a thermometer code of the lines requested and not yet
  // granted. A request shifts a one in and a grant shifts one out; both
  // next values are formed ahead, so the grant selects between them.
  for (genvar p = 0; p < NUM_CHAN; p++) begin : g_count
    logic [COUNT_MAX-1:0] kept;
    logic [COUNT_MAX-1:0] taken;

    assign kept  = request_seen[p] ? {request_count[p][COUNT_MAX-2:0], 1'b1} : request_count[p];
    assign taken = request_seen[p] ? request_count[p] : {1'b0, request_count[p][COUNT_MAX-1:1]};

    always_ff @(posedge clk) begin
      if (!rst_n)
        request_count[p] <= '0;
      else
        request_count[p] <= grant[p] ? taken : kept;
    end
  end

  // ------------------------------------------------------------
  // Grant register and steering delay
  // ------------------------------------------------------------

  // The partition drives the low beat two cycles after the grant and the
  // high beat three cycles after it, and the reorder buffer registers each
  // beat beside the partition one cycle later. The trees keep their own
  // copies of the final steering registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_gnt      <= '0;
      grant_delay <= '0;
      steer_low   <= '0;
      steer_high  <= '0;
    end else begin
      rd_gnt      <= grant;
      grant_delay <= rd_gnt;
      steer_low   <= grant_delay;
      steer_high  <= steer_low;
    end
  end

endmodule
