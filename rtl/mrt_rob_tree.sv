// ==============================================================
// mrt_rob_tree.sv  256-bit read beat collection tree along the column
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
  localparam int HALVES  = 2;
  localparam int HALF    = NUM_CHAN / HALVES;

  logic [NUM_CHAN-1:0]              select_head;
  logic [SLICES-1:0][NUM_CHAN-1:0]  select_slice;
  logic                             merge_valid;
  logic [SLOT_W-1:0]                merge_slot;
  logic                             merge_poison;
  logic [BEAT_W-1:0]                merge_data;

  // Each half of the column is one chain, from its outer partition to
  // the root. Its links are kept wires, so that synthesis does not fold
  // the chain into one wide OR beside the root, which would bring every
  // partition's beat to the centre again.
  (* keep *) logic [HALVES-1:0][HALF-1:0]              chain_valid;
  (* keep *) logic [HALVES-1:0][HALF-1:0][SLOT_W-1:0]  chain_slot;
  (* keep *) logic [HALVES-1:0][HALF-1:0]              chain_poison;
  (* keep *) logic [HALVES-1:0][HALF-1:0][BEAT_W-1:0]  chain_data;

  // ------------------------------------------------------------
  // Steering registers
  // ------------------------------------------------------------

  // One copy for the valid, slot and poison bits and one for each 64-bit
  // slice, at each partition's link of the chain. Synthesis must keep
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
  // Chains along the column
  // ------------------------------------------------------------

  // The south chain takes partitions 0 to 3 and the north chain 7 to 4,
  // so a link stands at each partition's row and adds that partition's
  // beat to the chain from the rows beyond it. At most one selected
  // partition holds a beat for this tree in any cycle, so the links are
  // AND-OR logic.
  for (genvar h = 0; h < HALVES; h++) begin : g_half
    for (genvar i = 0; i < HALF; i++) begin : g_link
      localparam int P = (h == 0) ? i : NUM_CHAN - 1 - i;

      logic              term_valid;
      logic [SLOT_W-1:0] term_slot;
      logic              term_poison;
      logic [BEAT_W-1:0] term_data;

      assign term_valid  = select_head[P] & beat_valid[P];
      assign term_slot   = {SLOT_W{select_head[P]}} & beat_slot[P];
      assign term_poison = select_head[P] & beat_poison[P];

      for (genvar s = 0; s < SLICES; s++) begin : g_slice
        assign term_data[s*SLICE_W +: SLICE_W] = {SLICE_W{select_slice[s][P]}} & beat_data[P][s*SLICE_W +: SLICE_W];
      end

      if (i == 0) begin : g_outer
        assign chain_valid[h][i]  = term_valid;
        assign chain_slot[h][i]   = term_slot;
        assign chain_poison[h][i] = term_poison;
        assign chain_data[h][i]   = term_data;
      end else begin : g_inner
        assign chain_valid[h][i]  = chain_valid[h][i-1] | term_valid;
        assign chain_slot[h][i]   = chain_slot[h][i-1] | term_slot;
        assign chain_poison[h][i] = chain_poison[h][i-1] | term_poison;
        assign chain_data[h][i]   = chain_data[h][i-1] | term_data;
      end
    end
  end

  // The two chains meet at the root
  assign merge_valid  = chain_valid[0][HALF-1] | chain_valid[1][HALF-1];
  assign merge_slot   = chain_slot[0][HALF-1] | chain_slot[1][HALF-1];
  assign merge_poison = chain_poison[0][HALF-1] | chain_poison[1][HALF-1];
  assign merge_data   = chain_data[0][HALF-1] | chain_data[1][HALF-1];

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
