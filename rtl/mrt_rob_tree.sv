// ==============================================================
// mrt_rob_tree.sv  256-bit read beat collection tree
// ==============================================================

module mrt_rob_tree
  import mrt_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Partition beats and this tree's steering
  input  logic [NUM_CHAN-1:0]             select,
  input  logic [NUM_CHAN-1:0]             rd_valid,
  input  logic [NUM_CHAN-1:0][BEAT_W-1:0] rd_data,
  input  logic [NUM_CHAN-1:0][SLOT_W-1:0] rd_slot,
  input  logic [NUM_CHAN-1:0]             rd_poison,

  // Root register
  output logic                            root_valid,
  output logic [SLOT_W-1:0]               root_slot,
  output logic                            root_poison,
  output logic [BEAT_W-1:0]               root_data
);

  localparam int PAIRS = NUM_CHAN / 2;

  logic [PAIRS-1:0]             pair_valid;
  logic [PAIRS-1:0][SLOT_W-1:0] pair_slot;
  logic [PAIRS-1:0]             pair_poison;
  logic [PAIRS-1:0][BEAT_W-1:0] pair_data;
  logic                         merge_valid;
  logic [SLOT_W-1:0]            merge_slot;
  logic                         merge_poison;
  logic [BEAT_W-1:0]            merge_data;

  // ------------------------------------------------------------
  // 2:1 stages at the partition boundaries
  // ------------------------------------------------------------

  // At most one selected partition drives a beat in any cycle, so the
  // pairs and the root merge with AND-OR logic.
  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      pair_slot[k]   <= ({SLOT_W{select[2*k]}}   & rd_slot[2*k])
                      | ({SLOT_W{select[2*k+1]}} & rd_slot[2*k+1]);
      pair_poison[k] <= (select[2*k]   & rd_poison[2*k])
                      | (select[2*k+1] & rd_poison[2*k+1]);
      pair_data[k]   <= ({BEAT_W{select[2*k]}}   & rd_data[2*k])
                      | ({BEAT_W{select[2*k+1]}} & rd_data[2*k+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
    end else begin
      for (int k = 0; k < PAIRS; k++)
        pair_valid[k] <= (select[2*k] & rd_valid[2*k]) | (select[2*k+1] & rd_valid[2*k+1]);
    end
  end

  // ------------------------------------------------------------
  // Root stage
  // ------------------------------------------------------------

  always_comb begin
    merge_valid  = 1'b0;
    merge_slot   = '0;
    merge_poison = 1'b0;
    merge_data   = '0;
    for (int k = 0; k < PAIRS; k++) begin
      merge_valid  = merge_valid  | pair_valid[k];
      merge_slot   = merge_slot   | pair_slot[k];
      merge_poison = merge_poison | pair_poison[k];
      merge_data   = merge_data   | pair_data[k];
    end
  end

  always_ff @(posedge clk) begin
    root_slot   <= merge_slot;
    root_poison <= merge_poison;
    root_data   <= merge_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      root_valid <= 1'b0;
    else
      root_valid <= merge_valid;
  end

endmodule
