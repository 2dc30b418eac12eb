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

  // Beat steering for the collection trees
  output logic [NUM_CHAN-1:0] select_low,
  output logic [NUM_CHAN-1:0] select_high
);

  logic [NUM_CHAN-1:0][1:0] request_count;
  logic [NUM_CHAN-1:0]      eligible;
  logic [NUM_CHAN-1:0]      head_onehot;
  logic                     head_first;
  logic [NUM_CHAN-1:0]      rotate_choice;
  logic [NUM_CHAN-1:0]      grant;
  logic [NUM_CHAN-1:0]      grant_delay;

  // ------------------------------------------------------------
  // Grant choice
  // ------------------------------------------------------------

  // Lines held and not granted last cycle
  always_comb begin
    for (int p = 0; p < NUM_CHAN; p++)
      eligible[p] = (request_count[p] != 2'd0) & ~rd_gnt[p];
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
  // Request counts, grant register and steering delay
  // ------------------------------------------------------------

  // The partition drives the low beat two cycles after the grant and
  // the high beat three cycles after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= '0;
      rd_gnt        <= '0;
      grant_delay   <= '0;
      select_low    <= '0;
      select_high   <= '0;
    end else begin
      for (int p = 0; p < NUM_CHAN; p++)
        request_count[p] <= request_count[p] + 2'(rd_req[p]) - 2'(grant[p]);

      rd_gnt      <= grant;
      grant_delay <= rd_gnt;
      select_low  <= grant_delay;
      select_high <= select_low;
    end
  end

endmodule
