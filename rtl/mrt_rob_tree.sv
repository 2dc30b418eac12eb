// ==============================================================
// mrt_rob_tree.sv  256-bit read beat collection tree
// ==============================================================

module mrt_rob_tree
  import mrt_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Registered partition beats, and the partition whose beat for this
  // tree reaches them in the next cycle
  input  logic [NUM_CHAN-1:0]             steer,
  input  logic [NUM_CHAN-1:0]             beat_valid,
  input  logic [NUM_CHAN-1:0][BEAT_W-1:0] beat_data,
  input  logic [NUM_CHAN-1:0][SLOT_W-1:0] beat_slot,
  input  logic [NUM_CHAN-1:0]             beat_poison,

  // Root register
  output logic                            root_valid,
  output logic [SLOT_W-1:0]               root_slot,
  output logic                            root_poison,
  output logic [BEAT_W-1:0]               root_data
);

  localparam int SLICE_W = 64;
  localparam int SLICES  = BEAT_W / SLICE_W;

  logic [NUM_CHAN-1:0]              select_head;
  logic [SLICES-1:0][NUM_CHAN-1:0]  select_slice;
  logic                             merge_valid;
  logic [SLOT_W-1:0]                merge_slot;
  logic                             merge_poison;
  logic [BEAT_W-1:0]                merge_data;

  // ------------------------------------------------------------
  // Steering registers
  // ------------------------------------------------------------

  // One copy for the valid, slot and poison bits and one for each 64-bit
  // slice, which lies beside its reorder buffer memory. Synthesis must keep
  // these equal registers apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_head  <= '0;
      select_slice <= '0;
    end else begin
      select_head  <= steer;
      select_slice <= {SLICES{steer}};
    end
  end

  // ------------------------------------------------------------
  // Merge
  // ------------------------------------------------------------

  // At most one selected partition holds a beat for this tree in any
  // cycle, so the beats merge with AND-OR logic.
  always_comb begin
    merge_valid  = 1'b0;
    merge_slot   = '0;
    merge_poison = 1'b0;
    merge_data   = '0;
    for (int p = 0; p < NUM_CHAN; p++) begin
      merge_valid  = merge_valid  | (select_head[p] & beat_valid[p]);
      merge_slot   = merge_slot   | ({SLOT_W{select_head[p]}} & beat_slot[p]);
      merge_poison = merge_poison | (select_head[p] & beat_poison[p]);
      for (int s = 0; s < SLICES; s++)
        merge_data[s*SLICE_W +: SLICE_W] = merge_data[s*SLICE_W +: SLICE_W]
                                         | ({SLICE_W{select_slice[s][p]}} & beat_data[p][s*SLICE_W +: SLICE_W]);
    end
  end

  // ------------------------------------------------------------
  // Root register
  // ------------------------------------------------------------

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
